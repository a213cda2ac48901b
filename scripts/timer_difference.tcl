# Flow timer against sign-off, endpoint by endpoint

source flow/common.tcl
set ::clock_tree_built 1

# load the routed layout at one corner, as sign-off times it
load_stage finish
read_spef $::env(DIFFERENCE_SPEF)

# read sign-off's endpoint slacks of the same corner
set source [open $::env(DIFFERENCE_SIGNOFF)]
set rows {}
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    lassign $fields kind sense check - slack endpoint
    lappend rows $sense $check $endpoint [expr {$slack * 1000.0}]
}
close $source
if {![llength $rows]} {
    error "difference: no endpoint slack in $::env(DIFFERENCE_SIGNOFF)"
}
puts "difference: [expr {[llength $rows] / 4}] endpoint slacks of sign-off at $corner"

# look up each endpoint in the flow's timer
set table [open $::env(DIFFERENCE_TABLE) w]
puts $table "sense\tcheck\tendpoint\tsignoff_ps\tflow_ps"
set missing 0
foreach {sense check endpoint signoff} $rows {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
    }
    if {$pin eq ""} {
        incr missing
        continue
    }
    set flow [get_property $pin [expr {$sense eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $flow]} {
        incr missing
        continue
    }
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" $sense $check $endpoint $signoff $flow]
}
close $table
puts "difference: $missing endpoints not found or untimed in the flow"
if {$missing > 0.01 * [llength $rows] / 4} {
    error "difference: more than 1% of sign-off's endpoints are missing in the flow"
}

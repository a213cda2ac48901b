# Clock skew and insertion delay of a level

set level $::env(FLOW_LEVEL)
set netlist $::env(FLOW_LAYOUT)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level.$mode.sdc"}]
set parasitics [file join [file dirname $netlist] final.spef]
source flow/asap7.tcl

proc verdict {result text} {
    puts "clock: $result $text"
    exit [expr {$result ne "PASS"}]
}

# load the level's final netlist and parasitics at one corner
puts "clock: $level, mode $mode, corner $corner, $netlist with $sdc"
foreach file [list $netlist $parasitics $sdc] {
    if {![file exists $file]} {
        verdict FAIL "$level $mode $corner: missing $file"
    }
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {$level eq "cxd_top"} {
    set views [expr {[info exists ::env(CHECK_PARTITION_VIEWS)] ? $::env(CHECK_PARTITION_VIEWS) \
        : [file join [file dirname [file dirname $netlist]] cxd_seg views]}]
    puts "clock: partition timing from $views/cxd_seg_$corner.lib"
    read_liberty $views/cxd_seg_$corner.lib
}
read_verilog $netlist
link_design $level
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# Return the numbers of the lines of a report that end in a label, such as "latency" or "setup skew".
proc labelled {text label} {
    set values {}
    foreach line [split $text \n] {
        if {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)?\\s*$label\$" $line -> first second]} {
            lappend values [list $first $second]
        }
    }
    return $values
}

# read the insertion delay and skew of each clock at its rising edge
# The partition's own tree is counted from its timing view, so the top's figures reach the partition's
# registers rather than stopping at its clock pin, which the top feeds some 200 ps early.
set missing {}
set clocks [get_clocks -quiet *]
if {![llength $clocks]} {
    verdict FAIL "$level $mode $corner: $sdc defines no clock"
}
foreach clock $clocks {
    set name [get_name $clock]
    with_output_to_variable latency_text {report_clock_latency -include_internal_latency -clocks $clock -digits 1}
    with_output_to_variable setup_text {report_clock_skew -setup -include_internal_latency -clocks $clock -digits 1}
    with_output_to_variable hold_text {report_clock_skew -hold -include_internal_latency -clocks $clock -digits 1}
    set latency [lindex [labelled $latency_text latency] 0]
    set spread [lindex [labelled $latency_text skew] 0 0]
    set setup_skew [lindex [labelled $setup_text {setup skew}] 0 0]
    set hold_skew [lindex [labelled $hold_text {hold skew}] 0 0]
    lassign $latency earliest latest
    set figures [list $earliest $latest $spread $setup_skew $hold_skew]
    if {"" in $figures || ![string is double -strict $earliest] || ![string is double -strict $latest]} {
        lappend missing $name
        puts "clock: $level $mode $corner $name: no figure found"
        continue
    }
    puts [format "clock: %s %s %s %-8s insertion %6.1f to %6.1f ps (spread %5.1f), skew setup %5.1f hold %5.1f ps" \
        $level $mode $corner $name $earliest $latest $spread $setup_skew $hold_skew]
}
if {[llength $missing]} {
    verdict FAIL "$level $mode $corner: no skew or insertion delay for [join $missing {, }]"
}
verdict PASS "$level $mode $corner: skew and insertion delay of [llength $clocks] clocks"

# Flat timing of the top with its four partitions

set top_netlist $::env(FLOW_LAYOUT)
set partition_netlist $::env(FLOW_PARTITION)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set report $::env(CHECK_REPORT)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/cxd_top.$mode.sdc"}]
set top_parasitics [file join [file dirname $top_netlist] final.spef]
set partition_parasitics [file join [file dirname $partition_netlist] final.spef]
source flow/asap7.tcl

proc verdict {result text} {
    global mode corner
    puts "flat: $result $mode $corner $text"
    exit [expr {$result ne "PASS"}]
}

proc picoseconds {text label} {
    if {![regexp "$label\\s+(-?\[0-9.\]+(?:e\[-+\]?\[0-9\]+)?)\\s*$" [string trim $text] -> value]} {
        verdict FAIL "unparsed report: '[string trim $text]'"
    }
    return $value
}

# link both levels' final netlists flat
puts "flat: mode $mode, corner $corner, $sdc, top $top_netlist, partition $partition_netlist"
foreach file [list $top_netlist $partition_netlist $top_parasitics $partition_parasitics $sdc] {
    if {![file exists $file]} {
        verdict FAIL "missing $file"
    }
}
if {[file mtime $partition_netlist] > [file mtime $top_netlist]} {
    puts "flat: note that $partition_netlist is newer than $top_netlist, so the top may have been built on older partition views"
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design cxd_top
set partitions [get_cells -quiet * -filter "ref_name == cxd_seg"]
set names [lsort [lmap inst $partitions { get_full_name $inst }]]
puts "flat: partitions [join $names {, }]"
if {$names ne {u_seg0 u_seg1 u_seg2 u_seg3}} {
    verdict FAIL "the top holds the partitions '$names', not u_seg0 to u_seg3"
}

# read the top's constraints behind the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# give each partition copy its own reading of the partition's parasitics
set copy_parasitics {}
foreach name $names {
    dict set copy_parasitics $name $partition_parasitics
}

# apply a fault for the check's own test
if {[info exists ::env(CHECK_FAULT)]} {
    puts "flat: applying $::env(CHECK_FAULT)"
    source $::env(CHECK_FAULT)
}

# read each level's extracted parasitics
# The kit has one set of extraction rules, so one extraction serves every corner.
read_spef $top_parasitics
puts "flat: top parasitics from $top_parasitics"
set files_read 1
set bare {}
foreach name $names {
    if {![dict exists $copy_parasitics $name]} {
        puts "flat: $name has no parasitics file"
        lappend bare $name
        continue
    }
    set file [dict get $copy_parasitics $name]
    if {![file exists $file]} {
        verdict FAIL "missing $file, the parasitics of $name"
    }
    read_spef -path $name $file
    puts "flat: $name parasitics from $file"
    incr files_read
}
set copies [expr {[llength $names] - [llength $bare]}]
puts "flat: [llength $names] partition copies, $copies with parasitics, $files_read parasitics files read"

# every driver with a load must have parasitics, counted for the top and each copy
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
set owners [concat $names top]
set counts {}
foreach owner $owners {
    dict set counts $owner 0
}
foreach name $unannotated {
    set owner [lindex [split $name /] 0]
    dict incr counts [expr {$owner in $names ? $owner : "top"}]
}
puts "flat: loaded drivers without parasitics: [join [lmap owner $owners { string cat "$owner [dict get $counts $owner]" }] {, }]"
foreach name $names {
    if {[dict get $counts $name] && $name ni $bare} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    verdict FAIL "copies without parasitics: [join [lsort $bare] {, }] ([llength $unannotated] loaded drivers without parasitics)"
}
if {[llength $unannotated]} {
    verdict FAIL "[llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 2]"
}

# worst and total slack
with_output_to_variable text {report_worst_slack -max -digits 2}
set setup_wns [picoseconds $text max]
with_output_to_variable text {report_tns -max -digits 2}
set setup_tns [picoseconds $text max]
with_output_to_variable text {report_worst_slack -min -digits 2}
set hold_wns [picoseconds $text min]
with_output_to_variable text {report_tns -min -digits 2}
set hold_tns [picoseconds $text min]
puts [format "flat: setup WNS %.2f ps, TNS %.2f ps" $setup_wns $setup_tns]
puts [format "flat: hold WNS %.2f ps, TNS %.2f ps" $hold_wns $hold_tns]

# Return the worst paths of one side as {slack_ps startpoint endpoint}, ordered by slack.
proc worst_paths {side count args} {
    with_output_to_variable text {report_checks -path_delay $side {*}$args -group_path_count $count -format json}
    set starts [regexp -all -inline {"startpoint": "([^"]*)"} $text]
    set ends [regexp -all -inline {"endpoint": "([^"]*)"} $text]
    set slacks [regexp -all -inline {"slack": (-?[0-9.eE+-]+)} $text]
    if {[llength $starts] != [llength $slacks] || [llength $ends] != [llength $slacks]} {
        verdict FAIL "unparsed path report of side $side"
    }
    set paths {}
    foreach {- start} $starts {- end} $ends {- slack} $slacks {
        lappend paths [list [expr {$slack * 1e12}] $start $end]
    }
    lsort -real -index 0 $paths
}

# worst paths, and the worst across the partition boundary
set boundary [get_pins [lmap name $names { string cat $name /* }]]
set crossing {}
close [open $report.paths w]
foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    lassign [lindex [worst_paths $side 1] 0] slack start end
    puts [format "flat: worst %-5s %8.2f ps  %s -> %s" $kind $slack $start $end]
    set paths [worst_paths $side 10 -through $boundary]
    if {![llength $paths]} {
        verdict FAIL "no $kind path across the partition boundary was found"
    }
    dict set crossing $kind [lindex $paths 0 0]
    foreach path [lrange $paths 0 4] {
        lassign $path slack start end
        puts [format "flat: crossing %-5s %8.2f ps  %s -> %s" $kind $slack $start $end]
    }
    set channel [open $report.paths a]
    puts $channel "worst $kind path across the partition boundary, $mode $corner"
    close $channel
    report_checks -path_delay $side -through $boundary -group_path_count 1 -fields {slew capacitance} \
        >> $report.paths
}

# figures for the summary of all modes and corners
set channel [open $report.figures w]
puts $channel [format "%s %s %.2f %.2f %.2f %.2f %.2f %.2f %d %d" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
    [dict get $crossing setup] [dict get $crossing hold] $copies $files_read]
close $channel

set figure [format "setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps TNS %.2f ps, across the boundary setup %.2f ps hold %.2f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns [dict get $crossing setup] [dict get $crossing hold]]
if {$setup_wns < 0 || $hold_wns < 0} {
    verdict FAIL $figure
}
verdict PASS $figure

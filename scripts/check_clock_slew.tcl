# Clock slew on a routed level

set level $::env(FLOW_LEVEL)
set layout $::env(FLOW_LAYOUT)
set build_dir [file dirname $layout]
set limit $::env(FLOW_CLOCK_SLEW_LIMIT)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level.$mode.sdc"}]
source flow/asap7.tcl
source flow/settings/$level.tcl
if {[info exists ::env(CHECK_PARTITION_VIEWS)]} {
    set partition_views $::env(CHECK_PARTITION_VIEWS)
}

# load the layout with its parasitics at one corner
puts "check: $level, mode $mode, corner $corner, $layout with $sdc"
foreach file [list $layout $build_dir/final.spef $sdc] {
    if {![file exists $file]} {
        puts "check: FAIL missing $file"
        exit 1
    }
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {$level eq "cxd_top"} {
    read_liberty $partition_views/cxd_seg_$corner.lib
    puts "check: partition timing from $partition_views/cxd_seg_$corner.lib"
}
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set block [ord::get_db_block]

# A bad layout for the check's own test: one clock buffer cut to the weakest size.
# The B0 layouts keep the ECO's hold on the clock cells, which must be let go for the swap.
if {[info exists ::env(FLOW_WEAK_CLOCK_BUFFER)]} {
    set buffer [$block findInst $::env(FLOW_WEAK_CLOCK_BUFFER)]
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    puts "check: [$buffer getName] cut to BUFx2_ASAP7_75t_L"
}

# collect every pin of the clock network, sources, buffers, gates and register clock pins
set pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set source [get_pins [$driver getName /]]
    } elseif {[llength [$net getBTerms]]} {
        set source [get_ports [[lindex [$net getBTerms] 0] getName]]
    } else {
        continue
    }
    if {![llength [get_property $source clocks]]} {
        continue
    }
    foreach term [$net getITerms] {
        lappend pins [$term getName /]
    }
}
puts "check: [llength $pins] clock network pins"
if {![llength $pins]} {
    puts "check: FAIL no clock network found"
    exit 1
}

# read the slew at each pin
set over {}
set worst 0.0
set where ""
foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
        set worst $slew
        set where $name
    }
    if {$slew > $limit} {
        lappend over $name
    }
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "check: %-4s worst clock slew %.1f ps at %s, %d pins over %s ps %s" \
    $verdict $worst $where [llength $over] $limit [lrange $over 0 4]]
if {[llength $over]} {
    exit 1
}

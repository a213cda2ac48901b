# Partition utilization and plain channels at the top

set check_name utilization
source scripts/check_layout.tcl
set planned 63.0
set tolerance 0.5
set channel_limit 12.0

set block [load_layout]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# partition: cells, taps and macros over the core, fill and decap left out
if {$level eq "cxd_seg"} {
    set area {cell 0.0 tap 0.0 sram 0.0}
    foreach inst [$block getInsts] {
        set kind [cell_kind $inst]
        if {[dict exists $area $kind]} {
            dict set area $kind [expr {[dict get $area $kind] + [master_area [$inst getMaster]]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$core_area <= 0.0} {
        verdict FAIL "$layout has no core area"
    }
    set used [tcl::mathop::+ {*}[dict values $area]]
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "utilization: %s core %.1f x %.1f um, %.1f um2" $level [um [$core dx]] [um [$core dy]] $core_area]
    puts [format "utilization: cells %.1f um2, taps %.1f um2, SRAMs %.1f um2, together %.1f um2" \
        [dict get $area cell] [dict get $area tap] [dict get $area sram] $used]
    set figure [format "partition utilization %.1f%%, planned %.0f%% within %.1f points" $utilization $planned $tolerance]
    if {abs($utilization - $planned) > $tolerance} {
        verdict FAIL $figure [list utilization_cxd_seg_pct [format "%.1f%% of the final partition's core, planned %.0f%%" $utilization $planned]]
    }
    verdict PASS $figure
}

# top: the channels between the left and right partitions, above and below the spine
set boxes {}
foreach name {u_seg0 u_seg1 u_seg2 u_seg3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict FAIL "partition $name is missing from $layout"
    }
    dict set boxes $name [$inst getBBox]
}
set widest 0.0
set crowded 0
set figures {}
foreach {left right row} {u_seg0 u_seg1 upper u_seg2 u_seg3 lower} {
    set left_box [dict get $boxes $left]
    set right_box [dict get $boxes $right]
    set x0 [$left_box xMax]
    set x1 [$right_box xMin]
    set y0 [expr {max([$left_box yMin], [$right_box yMin])}]
    set y1 [expr {min([$left_box yMax], [$right_box yMax])}]
    set width [um [expr {$x1 - $x0}]]

    # count the logic cells that stand in the channel
    set inside 0
    foreach inst [$block getInsts] {
        if {[cell_kind $inst] ne "cell"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr inside
        }
    }
    puts [format "utilization: %s channel between %s and %s, %.3f um wide, %.1f um long, %d logic cells in it" \
        $row $left $right $width [um [expr {$y1 - $y0}]] $inside]
    set widest [expr {max($widest, $width)}]
    incr crowded $inside
    lappend figures [format "%s %.3f um" $row $width]
}
set figure "channels [join $figures {, }], at most [format %.0f $channel_limit] um, $crowded logic cells in them"
if {$widest > $channel_limit || $crowded} {
    verdict FAIL $figure [list channel_width_um [format "%.3f um at the widest, at most %.0f um, %d logic cells in the channels" \
        $widest $channel_limit $crowded]]
}
verdict PASS $figure

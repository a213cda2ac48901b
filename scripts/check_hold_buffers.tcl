# Hold buffer share of cell area

set check_name hold
source scripts/check_layout.tcl

# The limit is B0's, after the ECO, so on an A0 layout the figure is a preview of what the ECO starts from.
set limit 7.0
set preview [expr {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) in {B0 C0 D0 E0 F0} ? "" : " (B0 preview)"}]
set after [expr {$preview eq "" ? "" : " after the ECO"}]

# Hold repair names each buffer that it inserts hold1, hold2 and so on, and later repairs keep the name when
# they resize one. D0's spare buffers count as hold buffers too, since a metal-only hold fix would use them.
set hold_pattern {^(hold[0-9]+|spare_[0-9]+_buffer_[0-9]+)$}

# sum the cell area, fill, decap, taps and macros left out
set block [load_layout]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set partitions 0
set masters {}
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "partition"} {
        incr partitions
    }
    if {$kind ne "cell"} {
        continue
    }
    set area [master_area [$inst getMaster]]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr masters [[$inst getMaster] getName]
    }
}
if {$cell_area == 0.0} {
    verdict FAIL "$level: no standard cell in $layout"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold: %s %d hold buffers, %.1f um2 of %.1f um2 cell area (%.2f%%)" $level $hold_count $hold_area $cell_area $share]
dict for {master count} $masters {
    puts "hold: $level   $count $master"
}
if {[info exists ::env(CHECK_FIGURES)]} {
    write_figures $::env(CHECK_FIGURES) [list cell_area $cell_area hold_area $hold_area]
}

# whole design, with one set of the partition's figures for each copy
set misses {}
set pending {}
if {$share >= $limit} {
    lappend misses [format "%s %.2f%%" $level $share]
    lappend pending hold_buffer_area_${level}_pct [format "%.2f%% of cell area in hold buffers%s, under %.0f%%%s" $share $preview $limit $after]
}
set figure [format "%.2f%% of %s's cell area" $share $level]
if {$level eq "cxd_top"} {
    set partition [read_figures $::env(CHECK_PARTITION_FIGURES)]
    set design_area [expr {$cell_area + $partitions * [dict get $partition cell_area]}]
    set design_hold [expr {$hold_area + $partitions * [dict get $partition hold_area]}]
    set design_share [expr {100.0 * $design_hold / $design_area}]
    puts [format "hold: design, top and %d partitions, %.1f um2 of %.1f um2 (%.2f%%)" $partitions $design_hold $design_area $design_share]
    if {$design_share >= $limit} {
        lappend misses [format "design %.2f%%" $design_share]
        lappend pending hold_buffer_area_design_pct [format "%.2f%% of cell area in hold buffers%s, under %.0f%%%s" $design_share $preview $limit $after]
    }
    append figure [format ", %.2f%% of the design's" $design_share]
}
if {[llength $misses]} {
    verdict FAIL "hold buffers $figure, not under [format %.0f $limit]% in [join $misses {, }]$preview" $pending
}
verdict PASS "hold buffers $figure, under [format %.0f $limit]%$preview"

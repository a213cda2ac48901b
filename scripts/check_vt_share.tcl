# SLVT share of a level and of the design

set check_name vt
source scripts/check_layout.tcl
set limit 32.0

# count standard cells by flavour
# Fill, decap and tap cells are left out. They hold no logic, and the fill takes whatever flavour suits the
# row, so counting it would move the share without any change to the logic.
set block [load_layout]
set counts {L 0 R 0 SL 0}
set left_out {fill 0 tap 0}
set partitions 0
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    switch $kind {
        fill - tap {
            dict incr left_out $kind
            continue
        }
        partition {
            incr partitions
            continue
        }
        sram {
            continue
        }
    }
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        verdict FAIL "cell [$inst getName] has master $master of no known flavour"
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    verdict FAIL "$level: no standard cell in $layout"
}
set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $cells}]
puts [format "vt: %s %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), left out %d fill and decap and %d tap cells" \
    $level $cells [dict get $counts L] [dict get $counts R] $slvt $share [dict get $left_out fill] [dict get $left_out tap]]
if {[info exists ::env(CHECK_FIGURES)]} {
    write_figures $::env(CHECK_FIGURES) [list cells $cells slvt $slvt]
}

# whole design: the top's own cells and one set of the partition's for each copy
set misses {}
set pending {}
if {$share > $limit} {
    lappend misses [format "%s %.1f%%" $level $share]
    lappend pending slvt_share_${level}_pct [format "%.1f%% SLVT of %d cells, at most %.0f%%" $share $cells $limit]
}
if {$level eq "cxd_top"} {
    set partition [read_figures $::env(CHECK_PARTITION_FIGURES)]
    set design_cells [expr {$cells + $partitions * [dict get $partition cells]}]
    set design_slvt [expr {$slvt + $partitions * [dict get $partition slvt]}]
    set design_share [expr {100.0 * $design_slvt / $design_cells}]
    puts [format "vt: design, top and %d partitions, %d cells, SLVT %d (%.1f%%)" $partitions $design_cells $design_slvt $design_share]
    if {$design_share > $limit} {
        lappend misses [format "design %.1f%%" $design_share]
        lappend pending slvt_share_design_pct [format "%.1f%% SLVT of %d cells, at most %.0f%%" $design_share $design_cells $limit]
    }
    set figure [format "SLVT %.1f%% of the top's cells, %.1f%% of the design's" $share $design_share]
} else {
    set figure [format "SLVT %.1f%% of %s's cells" $share $level]
}
if {[llength $misses]} {
    verdict FAIL "$figure, over [format %.0f $limit]% in [join $misses {, }]" $pending
}
verdict PASS "$figure, at most [format %.0f $limit]% (fill, decap and tap cells left out)"

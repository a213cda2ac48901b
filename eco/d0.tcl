# D0 spare cells

source flow/common.tcl
source $::env(FLOW_ECO_HOOKS)
set ::clock_tree_built 1
set start_dir $::env(FLOW_START)

# load the routed start layout with the B0 constraints
read_timing_views {SS FF}
read_db $start_dir/finish.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# time the start layout on its extracted wires
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
read_spef $build_dir/eco_start.spef
follow_tree
report_figures eco_start

# lock every start cell
# The spares go into empty sites, so nothing of the start layout may move while their nets are routed.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
puts "eco: [dict size $start_status] start cells locked"

# open the edit session before the netlist changes
begin_edits

# One group: name, master, and the tie net of each input. The tie-high cell drives the AND2 B inputs and
# the tie-low cell every other input, so every spare output stays static.
set group_cells {
    and2_0 AND2x2_ASAP7_75t_L {A low B high}
    and2_1 AND2x2_ASAP7_75t_L {A low B high}
    or3 OR3x1_ASAP7_75t_L {A low B low C low}
    or5 OR5x1_ASAP7_75t_L {A low B low C low D low E low}
    oa21 OA21x2_ASAP7_75t_L {A1 low A2 low B low}
    nor2 NOR2x1_ASAP7_75t_L {A low B low}
    inverter INVx1_ASAP7_75t_L {A low}
    buffer_0 BUFx2_ASAP7_75t_R {A low}
    buffer_1 BUFx2_ASAP7_75t_R {A low}
    tiehi TIEHIx1_ASAP7_75t_L {}
    tielo TIELOx1_ASAP7_75t_L {}
}
set group_masters {}
foreach {function master inputs} $group_cells {
    set object [[ord::get_db] findMaster $master]
    if {$object eq "NULL"} {
        error "eco: no master $master"
    }
    dict set group_masters $function $object
}

# Lattice pitch and the allowance of a group's centre from its point; 15 + 2.5 um keeps every logic cell
# within the 17.5 um that a one-gate fix may reach.
set pitch [expr {round(15.0 * $dbu)}]
set allowance [expr {round(2.5 * $dbu)}]
set bin [expr {round(1.0 * $dbu)}]

# find the logic cells, binned by the micron
set logic_bins {}
set logic_centres {}
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $sram_masters || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    dict set logic_bins $x,$y 1
    lappend logic_centres [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr logic_count
}
puts "eco: $logic_count logic cells in [dict size $logic_bins] bins of 1 um"

# Tell whether a logic cell lies within the pitch of a point, along x plus y.
proc logic_near {x y} {
    global logic_bins pitch bin
    set reach [expr {$pitch / $bin}]
    set cx [expr {$x / $bin}]
    set cy [expr {$y / $bin}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        set span [expr {$reach - abs($dx)}]
        for {set dy -$span} {$dy <= $span} {incr dy} {
            if {[dict exists $logic_bins [expr {$cx + $dx}],[expr {$cy + $dy}]]} {
                return 1
            }
        }
    }
    return 0
}

# List the lattice points that a group must take for one origin: points on the pitch whose indices have an
# even sum, and only where a logic cell lies within the pitch.
set core [$block getCoreArea]
proc lattice_points {offset_x offset_y} {
    global core pitch
    set points {}
    set i 0
    for {set x [expr {[$core xMin] - $pitch + $offset_x}]} {$x <= [$core xMax] + $pitch} {incr x $pitch} {
        set j 0
        for {set y [expr {[$core yMin] - $pitch + $offset_y}]} {$y <= [$core yMax] + $pitch} {incr y $pitch} {
            if {($i + $j) % 2 == 0 && [logic_near $x $y]} {
                lappend points [list $x $y]
            }
            incr j
        }
        incr i
    }
    return $points
}

# choose the origin that needs the fewest groups, among 64 offsets a quarter pitch apart
set points {}
for {set step_x 0} {$step_x < 8} {incr step_x} {
    for {set step_y 0} {$step_y < 8} {incr step_y} {
        set trial [lattice_points [expr {$step_x * $pitch / 4}] [expr {$step_y * $pitch / 4}]]
        if {![llength $points] || [llength $trial] < [llength $points]} {
            set points $trial
            set origin [list [expr {$step_x * $pitch / 4}] [expr {$step_y * $pitch / 4}]]
        }
    }
}
puts "eco: lattice of [expr {$pitch / double($dbu)}] um from offset [lmap value $origin { expr {$value / double($dbu)} }] um, [llength $points] groups"

# index the rows
# Rows are one site high, so a cell, macro or blockage is looked up in the rows of each site height that it
# covers.
set rows {}
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [[$row getSite] getHeight]
    dict set rows [$row getName] [dict create y [$box yMin] top [$box yMax] x [$box xMin] \
        step [$row getSpacing] count [$row getSiteCount] orient [$row getOrient]]
    dict lappend rows_at [expr {[$box yMin] / $height}] [$row getName]
}

# Give the free spans of every row around a list of boxes.
proc free_spans {boxes} {
    global rows rows_at height
    set taken {}
    foreach box $boxes {
        for {set level_y [expr {[$box yMin] / $height}]} {$level_y * $height < [$box yMax]} {incr level_y} {
            if {![dict exists $rows_at $level_y]} {
                continue
            }
            foreach name [dict get $rows_at $level_y] {
                set row [dict get $rows $name]
                set step [dict get $row step]
                set first [expr {([$box xMin] - [dict get $row x]) / $step}]
                set last [expr {([$box xMax] - [dict get $row x] + $step - 1) / $step}]
                if {$last <= 0 || $first >= [dict get $row count]} {
                    continue
                }
                dict lappend taken $name [list [expr {max($first, 0)}] [expr {min($last, [dict get $row count])}]]
            }
        }
    }
    set free {}
    dict for {name row} $rows {
        set spans {}
        set next 0
        if {[dict exists $taken $name]} {
            foreach span [lsort -integer -index 0 [dict get $taken $name]] {
                lassign $span first last
                if {$first > $next} {
                    lappend spans [list $next $first]
                }
                set next [expr {max($next, $last)}]
            }
        }
        if {$next < [dict get $row count]} {
            lappend spans [list $next [dict get $row count]]
        }
        dict set free $name $spans
    }
    return $free
}

# Map the sites free of cells and macros, and those also clear of blockages. The soft blockages keep the
# SRAMs' pin channels for their wires, so the lattice's groups stay out of them, and only a group for logic
# that the flow placed inside a channel may stand there.
set cell_boxes [lmap inst [$block getInsts] { $inst getBBox }]
set free(open) [free_spans $cell_boxes]
set free(clear) [free_spans [concat $cell_boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]]]
foreach map {open clear} {
    set free_sites($map) 0
    dict for {name spans} $free($map) {
        foreach span $spans {
            incr free_sites($map) [expr {[lindex $span 1] - [lindex $span 0]}]
        }
    }
}
puts "eco: [dict size $rows] rows, $free_sites(open) free sites, $free_sites(clear) of them clear of blockages"

# Find the free sites of a row in one map nearest to x for a cell of some width, and return the site index,
# or -1.
proc nearest_sites {map name x width} {
    global rows free
    set row [dict get $rows $name]
    set step [dict get $row step]
    set want [expr {round(double($x - [dict get $row x]) / $step - $width / 2.0)}]
    set best -1
    set best_cost 0
    foreach span [dict get $free($map) $name] {
        lassign $span first last
        if {$last - $first < $width} {
            continue
        }
        set index [expr {min(max($want, $first), $last - $width)}]
        set cost [expr {abs($index - $want)}]
        if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    return $best
}

# Mark sites of a row as taken in both maps.
proc take_sites {name first width} {
    global free
    foreach map {open clear} {
        set spans {}
        foreach span [dict get $free($map) $name] {
            lassign $span low high
            if {$first >= $low && $first + $width <= $high} {
                if {$first > $low} {
                    lappend spans [list $low $first]
                }
                if {$first + $width < $high} {
                    lappend spans [list [expr {$first + $width}] $high]
                }
            } else {
                lappend spans $span
            }
        }
        dict set free($map) $name $spans
    }
}

# place each group in the free sites nearest its point, widest cell first
# A cell takes the position whose centre lies nearest the point, along x plus y, in the rows within 4 um,
# or farther where those are full or missing.
set order {}
foreach {function master inputs} $group_cells {
    lappend order [list $function [[dict get $group_masters $function] getWidth]]
}
set order [lmap entry [lsort -integer -decreasing -index 1 $order] { lindex $entry 0 }]
set site_width [dict get [lindex [dict values $rows] 0] step]
set spares {}
set centres {}
set group_points {}
set group 0

# Place one group in the free sites nearest a point, create its cells and tie nets, and return its centre.
proc place_group {map point_x point_y} {
    global rows dbu block order group_masters group_cells site_width spares centres group_points group
    set placed {}
    foreach function $order {
        set width_sites [expr {[[dict get $group_masters $function] getWidth] / $site_width}]
        set best {}
        foreach search_um {4 8 16 32} {
            set search [expr {round($search_um * $dbu)}]
            dict for {name row} $rows {
                set row_centre [expr {([dict get $row y] + [dict get $row top]) / 2}]
                if {abs($row_centre - $point_y) > $search} {
                    continue
                }
                set index [nearest_sites $map $name $point_x $width_sites]
                if {$index < 0} {
                    continue
                }
                set cell_x [expr {[dict get $row x] + $index * [dict get $row step]}]
                set cell_centre [expr {$cell_x + $width_sites * [dict get $row step] / 2}]
                set cost [expr {abs($cell_centre - $point_x) + abs($row_centre - $point_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $name $index $cell_x $cell_centre $row_centre]
                }
            }
            if {[llength $best]} {
                break
            }
        }
        if {![llength $best]} {
            error "eco: no free sites for $function of the group at [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}] um"
        }
        lassign $best cost name index cell_x cell_centre row_centre
        take_sites $name $index $width_sites
        dict set placed $function [list $name $cell_x $cell_centre $row_centre]
    }

    # create the cells and their tie nets
    set high [odb::dbNet_create $block spare_${group}_high]
    set low [odb::dbNet_create $block spare_${group}_low]
    foreach {function master inputs} $group_cells {
        lassign [dict get $placed $function] name cell_x
        set inst [odb::dbInst_create $block [dict get $group_masters $function] spare_${group}_$function]
        $inst setOrient [dict get $rows $name orient]
        $inst setLocation $cell_x [dict get $rows $name y]
        $inst setPlacementStatus PLACED
        foreach {pin tie} $inputs {
            [$inst findITerm $pin] connect [set $tie]
        }
        lappend spares $inst
    }
    [[$block findInst spare_${group}_tiehi] findITerm H] connect $high
    [[$block findInst spare_${group}_tielo] findITerm L] connect $low
    incr group

    # return the mean of the cells' centres
    set sum_x 0
    set sum_y 0
    dict for {function place} $placed {
        incr sum_x [lindex $place 2]
        incr sum_y [lindex $place 3]
    }
    set centre_x [expr {$sum_x / [dict size $placed]}]
    set centre_y [expr {$sum_y / [dict size $placed]}]
    set radius 0
    dict for {function place} $placed {
        set radius [expr {max($radius, abs([lindex $place 2] - $centre_x) + abs([lindex $place 3] - $centre_y))}]
    }
    set centre [list $centre_x $centre_y $radius]
    lappend centres $centre
    lappend group_points [lmap {function place} $placed { lrange $place 2 3 }]
    return $centre
}

# Give the centre of the logic within the pitch of a point, in bins.
proc logic_centre {x y} {
    global logic_bins pitch bin
    set reach [expr {$pitch / $bin}]
    set sum_x 0
    set sum_y 0
    set count 0
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        set span [expr {$reach - abs($dx)}]
        for {set dy -$span} {$dy <= $span} {incr dy} {
            set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
            if {[dict exists $logic_bins $key]} {
                incr sum_x [expr {$x / $bin + $dx}]
                incr sum_y [expr {$y / $bin + $dy}]
                incr count
            }
        }
    }
    list [expr {$sum_x * $bin / $count + $bin / 2}] [expr {$sum_y * $bin / $count + $bin / 2}]
}

# place a group at each lattice point
# A point with no logic within 3 um lies in a macro, a halo or past the end of the rows, so its group goes to
# the centre of the logic that the point covers, where it reaches that logic best.
set farthest_centre 0
set moved_points 0
foreach point [lsort -index 1 -integer [lsort -index 0 -integer $points]] {
    lassign $point point_x point_y
    set near 0
    for {set dx -3} {$dx <= 3 && !$near} {incr dx} {
        for {set dy [expr {abs($dx) - 3}]} {$dy <= 3 - abs($dx)} {incr dy} {
            if {[dict exists $logic_bins [expr {$point_x / $bin + $dx}],[expr {$point_y / $bin + $dy}]]} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        lassign [logic_centre $point_x $point_y] point_x point_y
        incr moved_points
    }
    lassign [place_group clear $point_x $point_y] centre_x centre_y radius
    set off [expr {abs($centre_x - $point_x) + abs($centre_y - $point_y)}]
    set farthest_centre [expr {max($farthest_centre, $off)}]
    if {$off > $allowance} {
        puts "eco: group [expr {$group - 1}] stands [format %.2f [expr {$off / double($dbu)}]] um from its point at [format {%.2f %.2f} [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]] um"
    }
}
puts "eco: $group groups on the lattice, $moved_points of them at the centre of their logic, centres up to [format %.2f [expr {$farthest_centre / double($dbu)}]] um from their points"

# Give the distance from every logic cell to the nearest group, starting from a list of distances. The
# distance to a group's centre plus the group's radius bounds the distance to each of its cells, which is
# what a fix must reach.
proc nearest_groups {distances new_centres} {
    global logic_centres
    set result {}
    foreach entry $logic_centres distance $distances {
        lassign $entry name x y
        foreach centre $new_centres {
            lassign $centre centre_x centre_y radius
            set reach [expr {abs($x - $centre_x) + abs($y - $centre_y) + $radius}]
            if {$distance eq "" || $reach < $distance} {
                set distance $reach
            }
        }
        lappend result $distance
    }
    return $result
}

# Give the distance from one point to the farthest cell of a group.
proc group_reach {x y cells} {
    set reach 0
    foreach cell $cells {
        set reach [expr {max($reach, abs($x - [lindex $cell 0]) + abs($y - [lindex $cell 1]))}]
    }
    return $reach
}

# Measure exactly where the bound exceeds a limit: the distance to the farthest cell of the nearest group.
proc refine_distances {distances limit groups} {
    global logic_centres
    set result {}
    foreach entry $logic_centres distance $distances {
        if {$distance > $limit} {
            lassign $entry name x y
            foreach cells $groups {
                set distance [expr {min($distance, [group_reach $x $y $cells])}]
            }
        }
        lappend result $distance
    }
    return $result
}

# cover the cells that the lattice leaves out of reach
# A lattice point inside a macro or past the end of the rows gets its group in the nearest free sites, away
# from the point, and the logic along the macro's edge can then lie beyond the reach. Each further group
# goes where it brings the most of those cells within 15.5 um of its centre, which leaves 2 um for its radius.
# It stays out of the SRAMs' pin channels unless its point lies in one, where the flow has placed logic.
set reach_limit [expr {round(17.5 * $dbu)}]
set cover [expr {round(15.5 * $dbu) / $bin}]
set distances [nearest_groups [lrepeat [llength $logic_centres] {}] $centres]
set distances [refine_distances $distances $reach_limit $group_points]
set lattice_groups $group
while 1 {
    set missing {}
    set missing_count 0
    foreach entry $logic_centres distance $distances {
        if {$distance > $reach_limit} {
            lassign $entry name x y
            dict incr missing [expr {$x / $bin}],[expr {$y / $bin}]
            incr missing_count
        }
    }
    if {!$missing_count} {
        break
    }
    set best_count 0
    dict for {key count} $missing {
        lassign [split $key ,] x y
        set covered 0
        for {set dx -$cover} {$dx <= $cover} {incr dx} {
            set span [expr {$cover - abs($dx)}]
            for {set dy -$span} {$dy <= $span} {incr dy} {
                set other [expr {$x + $dx}],[expr {$y + $dy}]
                if {[dict exists $missing $other]} {
                    incr covered [dict get $missing $other]
                }
            }
        }
        if {$covered > $best_count} {
            set best_count $covered
            set best_key $key
        }
    }
    lassign [split $best_key ,] x y
    set map clear
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set point_x [expr {$x * $bin}]
        set point_y [expr {$y * $bin}]
        if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
            set map open
        }
    }
    set centre [place_group $map [expr {$x * $bin + $bin / 2}] [expr {$y * $bin + $bin / 2}]]
    set distances [refine_distances [nearest_groups $distances [list $centre]] $reach_limit [lrange $group_points end end]]
    set left 0
    foreach distance $distances {
        if {$distance > $reach_limit} {
            incr left
        }
    }
    puts "eco: group [expr {$group - 1}] for $missing_count cells out of reach, $left left[expr {$map eq "open" ? ", in a pin channel" : ""}]"
    if {$left >= $missing_count} {
        error "eco: the group at [expr {$x * $bin / double($dbu)}] [expr {$y * $bin / double($dbu)}] um brings no cell within reach"
    }
}
set reach [tcl::mathfunc::max {*}$distances]
puts "eco: $group groups ([expr {$group - $lattice_groups}] beside the lattice), [llength $spares] spare and tie cells, every logic cell within [format %.2f [expr {$reach / double($dbu)}]] um of a group"

global_connect
set_dont_touch [get_cells spare_*]

# route the tie nets through detailed routing
set edits [finish_edits $platform_dir/rcx_patterns.rules]
puts "eco: edits placed and routed: $edits"
follow_tree

# give the start cells their placement status back and fix the spares
dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

# list the spares in the level's frame
set channel [open $build_dir/spares.csv w]
puts $channel "instance,cell,x_um,y_um"
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $channel [format "%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel

# fill the rows again and check the wiring
filler_placement $fill_cells
global_connect
check_placement
lassign [check_routed_layout $build_dir/finish.drc.rpt] violations faults
puts "eco: $violations router violations, $faults wiring faults"

# write the D0 layout
write_db $build_dir/finish.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
follow_tree
report_figures finish

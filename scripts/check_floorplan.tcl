# Floorplan and scan targets of a placed level

set level $::env(FLOW_LEVEL)
set layout $::env(FLOW_LAYOUT)
set build_dir [file dirname $layout]
source flow/asap7.tcl
source flow/settings/$level.tcl

set passed 0
set failed 0
proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check: pass  $name ($detail)"
    } else {
        incr failed
        puts "check: FAIL  $name ($detail)"
    }
}

# load the layout
puts "check: reading $layout for $level"
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    if {$level eq "cxd_top"} {
        read_lef $partition_views/cxd_seg.lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global dbu
    expr {$value / $dbu}
}
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]

# sort the instances
set macros {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $sram_masters} {
        lappend macros $inst
    } elseif {[$master getName] eq "cxd_seg"} {
        lappend partitions $inst
    } elseif {![$master isBlock]} {
        lappend cells $inst
    }
}

# SRAM count by master
if {$level eq "cxd_seg"} {
    set expected {fakeram7_64x256 2 fakeram_256x128 1 fakeram_256x64 1}
} else {
    set expected {fakeram_256x64 2 fakeram7_256x32 1}
}
set counted {}
foreach inst $macros {
    dict incr counted [[$inst getMaster] getName]
}
foreach {master count} $expected {
    set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
    judge "SRAMs $master" [expr {$found == $count}] "$found placed, $count planned"
}
judge "SRAM total" [expr {[llength $macros] == [expr [join [dict values $expected] +]]}] "[llength $macros] placed"

# upright SRAMs, since this FinFET process allows no turn by 90 degrees
foreach inst $macros {
    set orientation [$inst getOrient]
    judge "upright [$inst getName]" [expr {$orientation in {R0 R180 MX MY}}] $orientation
}

# SRAM row along the partition's north edge, or inside the spine at the top
set macro_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    if {$level eq "cxd_seg"} {
        set gap [expr {$die_y1 - $y1}]
        judge "north row [$inst getName]" [expr {$gap >= 0 && $gap <= $edge_gap + 0.5}] "[format %.2f $gap] um below the edge"
    }
}

# partitions around the spine
if {$level eq "cxd_top"} {
    set plan {u_seg0 {R0 left upper} u_seg1 {MY right upper} u_seg2 {MX left lower} u_seg3 {R180 right lower}}
    dict for {name where} $plan {
        lassign $where orientation side row
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            judge "partition $name" 0 "missing"
            continue
        }
        set box [$inst getBBox]
        set at_side [expr {$side eq "left" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        set at_row [expr {$row eq "lower" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        judge "partition $name" [expr {[$inst getOrient] eq $orientation && $at_side && $at_row}] \
            "[$inst getOrient] at [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]]"
    }
    judge "partition count" [expr {[llength $partitions] == 4}] "[llength $partitions] placed"
    if {[llength $partitions] == 4} {
        set left [[[$block findInst u_seg0] getBBox] xMax]
        set right [[[$block findInst u_seg1] getBBox] xMin]
        set channel [um [expr {$right - $left}]]
        judge "vertical channel" [expr {$channel > 0 && $channel <= 12.0}] "[format %.2f $channel] um, 12 um at most"
        set spine_y0 [um [[[$block findInst u_seg2] getBBox] yMax]]
        set spine_y1 [um [[[$block findInst u_seg0] getBBox] yMin]]
        set ratio [expr {$die_x1 / $die_y1}]
        judge "outline" [expr {abs($ratio - 2.0) < 0.01}] "[format %.3f $ratio]:1"
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            judge "spine SRAM at [format %.1f $x0]" [expr {$y0 >= $spine_y0 && $y1 <= $spine_y1}] "[format %.1f $y0] to [format %.1f $y1] um"
        }
    }
}

# keep-outs around macros and partitions, and the channel beyond the spine
set intruders 0
set keep_outs {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set margin [expr {$macro_halo - 0.01}]
    lappend keep_outs [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {$level eq "cxd_top" && [llength $partitions] == 4} {
    lappend keep_outs [list [um $left] $spine_y1 [um $right] $die_y1] [list [um $left] 0 [um $right] $spine_y0]
}
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    foreach keep_out $keep_outs {
        lassign $keep_out k0 l0 k1 l1
        if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
            incr intruders
            break
        }
    }
}
judge "keep-outs" [expr {$intruders == 0}] "$intruders cells inside"

# pin edges and layers
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set west_pattern {^(smp_|thru_in_|thru_clk|thru_rst_n)}
set east_pattern {^(evt_|dfs_|thru_out_)}
set north_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![regexp $west_pattern|$east_pattern [$bterm getName]]} {
        incr north_count
    }
}
# The north row skips the tracks beside each pair of M7 straps.
if {$level eq "cxd_top"} {
    set blocked [expr {2 * $upper_strap_width + $upper_strap_spacing + 2 * $north_pitch}]
    set north_half_row [expr {$north_count * $north_pitch / 2 * $upper_strap_pitch / ($upper_strap_pitch - $blocked) + $blocked}]
}
set misplaced {}
set too_high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced $name
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        lappend too_high $name
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$level eq "cxd_seg"} {
        lassign $pin_span begin end
        set ok [expr {$y < 1.0 && $x >= $begin * $die_x1 - 0.5 && $x <= $end * $die_x1 + 0.5}]
    } else {
        set west [regexp $west_pattern $name]
        set east [regexp $east_pattern $name]
        if {$west} {
            set ok [expr {$x < 1.0 && $y > $spine_y0 && $y < $spine_y1}]
        } elseif {$east} {
            set ok [expr {$x > $die_x1 - 1.0 && $y > $spine_y0 && $y < $spine_y1}]
        } else {
            set ok [expr {$y > $die_y1 - 1.0 && abs($x - $die_x1 / 2) <= $north_half_row + 0.5}]
        }
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
judge "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] off their edge [lrange $misplaced 0 4]"
judge "pin layers" [expr {![llength $too_high]}] "[llength $too_high] above $top_layer"

# utilization of cells, taps and macros over the core
if {$level eq "cxd_seg"} {
    set area 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]
    judge "utilization" [expr {abs($utilization - 63.0) <= 3.0}] "[format %.1f $utilization]%, planned 63%"
}

# routing layers of the flow
set planned [expr {$level eq "cxd_seg" ? "M2-M6" : "M2-M7"}]
judge "signal layers" [expr {$signal_layers eq $planned}] "$signal_layers, planned $planned"
set highest [$block getMaxRoutingLayer]
judge "routing limit" [expr {$highest == $top_level}] "highest routing level $highest"

# scan flops and test enables

# Name the port behind a net, through the buffers and inverter pairs of its tree.
proc port_behind {net} {
    set inverted 0
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
        }
        set next "NULL"
        foreach term [$net getITerms] {
            set master [[[$term getInst] getMaster] getName]
            if {[$term isOutputSignal] && [regexp {^(BUF|INV)} $master -> kind]} {
                set next [[[$term getInst] findITerm A] getNet]
                set inverted [expr {$inverted ^ ($kind eq "INV")}]
            }
        }
        set net $next
    }
    return ""
}

set plain 0
set off_enable 0
set open_inputs 0
set gates_off 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(\w+)_ASAP7_75t_} $master -> base] && [dict exists $scan_flop_pairs $base]} {
        incr plain
    }
    if {[string match SDFH* $master]} {
        if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
            incr off_enable
        }
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_inputs
        }
    }
    if {[string match ICG* $master]} {
        if {[port_behind [[$inst findITerm SE] getNet]] ne "test_mode"} {
            incr gates_off
        }
    }
}
judge "scan flops" [expr {$plain == 0}] "$plain plain flops left"
judge "scan enable" [expr {$off_enable == 0}] "$off_enable scan flops off scan_en"
judge "scan inputs" [expr {$open_inputs == 0}] "$open_inputs open SI pins"
judge "clock gate test enable" [expr {$gates_off == 0}] "$gates_off gates off test_mode"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}

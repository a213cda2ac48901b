# E0 threshold swaps

source flow/common.tcl
set ::clock_tree_built 1
set start_dir $::env(FLOW_START)

# load D0's routed layout at the slow corner on its extracted wires
# The swaps keep every wire, so D0's parasitics hold, and one corner alone keeps the clock latencies clean.
read_timing_views {SS}
read_db $start_dir/finish.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $start_dir/final.spef
set block [ord::get_db_block]

# Setup guard (ps) that every pin next to a swap keeps. On D0's routed layouts at SS, with OCV and uncertainty
# in, the flow's timer read at most 9.2 ps more slack than sign-off at any endpoint of the partition and
# 14.3 ps at the top's, where the thru_clk paths cross the die.
set setup_guard [dict get {cxd_seg 10.0 cxd_top 15.0} $level]

# Slew limit (ps) at a swapped cell's loads: the B0 limit of 120 ps less the 10% that the B0 ECO kept in hand
set slew_limit [expr {120.0 * 0.9}]

# read the leakage of each master at the power corner (nW)
set leakage {}
set source [open $::env(FLOW_LEAKAGE_TABLE)]
gets $source header
set columns [split $header \t]
set master_column [lsearch $columns master]
set leakage_column [lsearch $columns leakage_tt_nw]
if {$master_column < 0 || $leakage_column < 0} {
    error "eco: no master or leakage_tt_nw column in $::env(FLOW_LEAKAGE_TABLE)"
}
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    dict set leakage [lindex $fields $master_column] [lindex $fields $leakage_column]
}
close $source
puts "eco: leakage of [dict size $leakage] masters"

# Name the next slower flavour of a master with the same footprint, or nothing.
proc slower_master {name} {
    global leakage
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavour]} {
        return ""
    }
    set slower $base[dict get {SL L L R} $flavour]
    if {![dict exists $leakage $slower] || [get_lib_cells -quiet */$slower] eq ""} {
        return ""
    }
    return $slower
}

# mark the boundary cones
# A cell between a port or a partition pin and the first register behind it keeps its master, because flat
# timing across the levels has only 1.11 ps on those paths and neither level alone sees the other's half.
set boundary {}
proc mark_forward {net} {
    global boundary
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" || [dict exists $boundary [$inst getName]]} {
                continue
            }
            dict set boundary [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
proc mark_backward {net} {
    global boundary
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" || [dict exists $boundary [$inst getName]]} {
            continue
        }
        dict set boundary [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$port getIoType] eq "INPUT"} {
        mark_forward $net
    } else {
        mark_backward $net
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$term isOutputSignal]} {
            mark_forward $net
        } else {
            mark_backward $net
        }
    }
}
# A cell that drives a side input of a cone cell changes that cell's output slew, and so the boundary path
# through its other inputs, so it keeps its master too.
set beside 0
foreach name [dict keys $boundary] {
    foreach term [[$block findInst $name] getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" || [dict exists $boundary [$inst getName]]} {
            continue
        }
        dict set boundary [$inst getName] 1
        incr beside
    }
}
puts "eco: [dict size $boundary] cells in the boundary cones, $beside of them beside the cones"

# Return the output pins of an instance, and the pins that its swap can reach off its own paths: the drivers
# of its input nets, which see its input load, and the outputs of the cells that it drives, whose slew it
# changes for their other inputs too.
proc watched_pins {name} {
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    set others {}
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend others $driver
            }
        }
    }
    foreach pin $outputs {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -quiet -of_objects $load]
            if {$cell eq "" || ![string match *_ASAP7_75t_* [get_property $cell ref_name]] || \
                [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend others $output
            }
        }
    }
    list $outputs $others
}

# Return the least setup slack (ps) at a list of pins.
proc least_slack {pins} {
    set least 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# Return the highest slew (ps) at the loads of the output pins.
proc load_slew {outputs} {
    set worst 0.0
    foreach pin $outputs {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net] {
            set slew [get_property $load slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# find the cells that may swap
# Clock tree cells and flops stay, since the tree and its sinks are frozen, and so do the spares and ties,
# whose delays the plan's reach of 17.5 um rests on. A cell needs a timed output, so that its swap can be
# judged: the static test nets' buffers have none.
set candidates {}
set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$master isBlock]} {
        continue
    }
    if {[string match spare_* $name] || [regexp {^(TIEHI|TIELO|TAPCELL|FILLER|DECAP|ICG)} [$master getName]]} {
        dict incr skipped kept
        continue
    }
    if {[slower_master [$master getName]] eq ""} {
        continue
    }
    set on_clock 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        dict incr skipped clock
        continue
    }
    if {[dict exists $boundary $name]} {
        dict incr skipped boundary
        continue
    }
    lassign [watched_pins $name] outputs others
    if {[least_slack $outputs] > 1e20} {
        dict incr skipped untimed
        continue
    }
    lappend candidates $name
}
puts "eco: [llength $candidates] candidate cells, left out: $skipped"

# Return the worst slack (ps) of a check over every path group.
proc worst_slack {check} {
    set path [lindex [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] 0]
    get_property $path slack
}
set start_setup [worst_slack max]
set start_hold [worst_slack min]
puts "eco: D0 at SS, setup [format %.2f $start_setup] ps, hold [format %.2f $start_hold] ps"

# Swap one cell to a master, and return the least slack (ps) at its watched pins and its load slew.
proc try_master {name master} {
    replace_cell [get_cells $name] [get_lib_cells */$master]
    lassign [watched_pins $name] outputs others
    list [least_slack [concat $outputs $others]] [load_slew $outputs]
}

# Swap in rounds until no cell gains. Each round measures the slack that every cell's next slower master
# costs at its own pins, ranks the cells by leakage saved per picosecond, and keeps a swap only while every
# watched pin stays above the guard and every load within the slew limit.
set swaps {}
set round 0
while 1 {
    incr round
    set ranked {}
    foreach name $candidates {
        set master [get_property [get_cells $name] ref_name]
        set slower [slower_master $master]
        if {$slower eq ""} {
            continue
        }
        lassign [watched_pins $name] outputs others
        set before [least_slack $outputs]
        if {$before < $setup_guard} {
            continue
        }
        lassign [try_master $name $slower] - -
        set cost [expr {max(0.05, $before - [least_slack $outputs])}]
        replace_cell [get_cells $name] [get_lib_cells */$master]
        set saved [expr {[dict get $leakage $master] - [dict get $leakage $slower]}]
        lappend ranked [list $name $master $slower [expr {$saved / $cost}]]
    }
    set ranked [lsort -real -decreasing -index 3 [lsort -index 0 $ranked]]

    set kept 0
    foreach entry $ranked {
        lassign $entry name master slower
        lassign [watched_pins $name] outputs others
        if {[least_slack $outputs] < $setup_guard} {
            continue
        }
        lassign [try_master $name $slower] slack slew
        if {$slack >= $setup_guard && $slew <= $slew_limit} {
            if {![dict exists $swaps $name]} {
                dict set swaps $name $master
            }
            incr kept
        } else {
            replace_cell [get_cells $name] [get_lib_cells */$master]
        }
    }
    puts "eco: round $round, [llength $ranked] cells ranked, $kept swapped"
    if {!$kept} {
        break
    }
}

# take back swaps on every path that still ends below the guard
# A swap reaches cells beyond its watched pins only through their loads and slews, so this rarely finds
# anything. Each swapped cell on such a path goes back one flavour, until no path below the guard holds one.
# Paths that were below the guard in D0 already keep their cells, since no swap was allowed on them.
set restored 0
while 1 {
    set changed 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $swaps $name]} {
                continue
            }
            set master [get_property [get_cells $name] ref_name]
            regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour
            set faster $base[dict get {L SL R L} $flavour]
            replace_cell [get_cells $name] [get_lib_cells */$faster]
            if {$faster eq [dict get $swaps $name]} {
                dict unset swaps $name
            }
            incr changed
        }
    }
    incr restored $changed
    if {!$changed} {
        break
    }
}
puts "eco: $restored swaps taken back on paths below the guard"

# list the swaps
set steps {}
set channel [open $build_dir/swaps.csv w]
puts $channel "instance,d0_master,e0_master"
foreach name [lsort [dict keys $swaps]] {
    set from [dict get $swaps $name]
    set to [get_property [get_cells $name] ref_name]
    puts $channel "$name,$from,$to"
    regexp {_(SL|L)$} $from -> old
    regexp {_(L|R)$} $to -> new
    dict incr steps "$old to $new"
}
close $channel
set channel [open $build_dir/masters.txt w]
set used {}
foreach name [dict keys $swaps] {
    dict set used [dict get $swaps $name] 1
    dict set used [get_property [get_cells $name] ref_name] 1
}
puts $channel [join [lsort [dict keys $used]] \n]
close $channel
puts "eco: [dict size $swaps] cells swapped ([join [lmap {step count} $steps {string cat "$step $count"}] {, }])"
# Paths that D0 left below the guard hold no swap, so the worst setup slack may only stay where D0 had it.
set end_setup [worst_slack max]
set end_hold [worst_slack min]
puts "eco: E0 at SS, setup [format %.2f $end_setup] ps, hold [format %.2f $end_hold] ps"
if {$end_setup < min($setup_guard, $start_setup) - 0.005} {
    error "eco: setup at SS [format %.2f $end_setup] ps, below both the guard and D0's [format %.2f $start_setup] ps"
}
puts "eco: [flavour_shares]"

# write the E0 layout
write_db $build_dir/finish.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# extract the wires again for the views and sign-off
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Stage set-up shared by both levels

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
source flow/asap7.tcl
source flow/settings/$level.tcl
source $::env(FLOW_HOOKS)

# The flow closes at the slow corner; views are also written for the others.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

# Read the Liberty of one corner, or of several, each with the partition's own view at the top.
proc read_timing_views {{corners ""}} {
    global level partition_views corner
    if {$corners eq ""} {
        set corners $corner
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach name $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
        foreach lib [corner_libs $name] {
            read_liberty {*}$scene $lib
        }
        if {$level eq "cxd_top"} {
            read_liberty {*}$scene $partition_views/cxd_seg_$name.lib
        }
    }
}

# Take up the database of an earlier stage with its constraints. Behind the clock tree the port budgets
# follow the tree, so a script sets ::clock_tree_built before it loads such a stage.
proc load_stage {stage {corners ""}} {
    global build_dir platform_dir dont_use_cells
    read_timing_views $corners
    read_db $build_dir/$stage.odb
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Count standard cells by threshold flavour, fill left out, since SLVT may make up at most 32% of them.
proc flavour_shares {} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [expr max(1, [join [dict values $counts] +])]
    set line "cells $total"
    dict for {flavour count} $counts {
        append line [format ", %sVT %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
    }
    return $line
}

# Print the figures that the run table keeps.
proc report_stage {stage} {
    global build_dir
    set report $build_dir/$stage.rpt
    set shares [flavour_shares]
    puts "stage $stage: $shares"
    report_design_area > $report
    set channel [open $report a]
    puts $channel $shares
    close $channel
    report_cell_usage >> $report
    if {[llength [all_clocks]]} {
        report_wns >> $report
        report_tns >> $report
        report_checks -path_delay max -group_path_count 10 -format end >> $report
        report_checks -path_delay max -fields {fanout} >> $report
    }
    report_design_area
}

# Name the kind of cell that drives a net: flop, sram, partition, port or logic.
proc driver_kind {net} {
    global sram_masters
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return port
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] in $sram_masters} {
        return sram
    }
    if {[$master isBlock]} {
        return partition
    }
    if {[$master isSequential]} {
        return flop
    }
    return logic
}

# Count the data nets whose slew passes a limit at any pin, by the kind of their driver.
proc slew_census {limit} {
    set counts {flop 0 sram 0 partition 0 port 0 logic 0}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        foreach term [$net getITerms] {
            if {[get_property [get_pins [$term getName /]] slew_max] > $limit} {
                dict incr counts [driver_kind $net]
                break
            }
        }
    }
    return $counts
}

# Return the highest slew at any pin of the clock network, and the pin.
proc clock_slew_max {} {
    set worst 0.0
    set where ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach term [$net getITerms] {
            set slew [get_property [get_pins [$term getName /]] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where [$term getName /]
            }
        }
    }
    return [list $worst $where]
}

# Find the registers on the paths of the data ports, through any logic. The static test ports are held by
# case analysis and time nothing.
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en test_mode}} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set todo [list $net]
        set seen {}
        while {[llength $todo] && [dict size $seen] < 5000} {
            set todo [lassign $todo net]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach term [$net getITerms] {
                if {$input ? ![$term isInputSignal] : ![$term isOutputSignal]} {
                    continue
                }
                set inst [$term getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master getName] in $::sram_masters} {
                    continue
                }
                if {[$master isSequential]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend todo [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Give, for each corner, the mean clock arrival at the registers, their spread, and the largest distance of a
# port register from that mean.
proc register_arrivals {clock} {
    set ports {}
    foreach name [port_registers] {
        dict set ports $name 1
    }
    set figures {}
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        set times [dict values $pins]
        set worst 0.0
        dict for {pin time} $pins {
            if {[dict exists $ports [get_name [$pin instance]]]} {
                set worst [expr {max($worst, abs($time - $mean))}]
            }
        }
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        dict set figures $scene [format "mean %.1f spread %.1f port_offset %.1f" $mean $spread $worst]
    }
    return $figures
}

# Return the worst slack of one side (min or max) at one corner.
proc corner_slack {side scene} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
    set worst Inf
    foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Print the figures that the run table keeps for a stage behind the clock tree.
proc report_figures {stage} {
    global register_net_slew
    set lines {}
    foreach scene {SS FF} {
        lappend lines "setup $scene [corner_slack max $scene] ps, hold $scene [corner_slack min $scene] ps"
    }
    with_output_to_variable tns {report_tns}
    lappend lines [string trim $tns]
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            dict for {scene text} [register_arrivals [get_name $clock]] {
                lappend lines "clock [get_name $clock] $scene: $text"
            }
        }
    }
    lappend lines "clock slew [clock_slew_max]"
    lappend lines "nets over $register_net_slew ps by driver: [slew_census $register_net_slew]"
    lappend lines [flavour_shares]
    set channel [open $::build_dir/$stage.figures w]
    foreach line $lines {
        puts "$stage: $line"
        puts $channel $line
    }
    close $channel
}

# Repair the nets of flops, SRAMs and partitions to the tighter B0 slew limit, since the ECO can resize none
# of these drivers. Every other net is held while the limit is in force, and the constraints are read again
# after it.
proc repair_register_nets {} {
    global register_net_slew slew_margin
    set_max_transition $register_net_slew [current_design]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [driver_kind $net] ni {flop sram partition}} {
            lappend held [$net getName]
        }
    }
    set_dont_touch [get_nets $held]
    repair_limits $slew_margin
    unset_dont_touch [get_nets $held]
    follow_tree
}

# Read the constraints again once the wires are estimated or extracted, so that the port budgets count from
# the registers' mean clock arrival on these wires.
proc follow_tree {} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Count the violations in a report of the router's checker.
proc router_violations {report} {
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

# Repair hold in scan shift too, whose paths from the scan inputs case analysis hides in the functional
# mode, then return to the functional constraints.
proc repair_shift_hold {} {
    global level hold_margin
    read_sdc constraints/$level.shift.sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $hold_margin
    follow_tree
}

# Repair the static test nets with their case analysis lifted, since the timer reads no slew on a constant
# net, and sign-off checks their slews all the same.
proc repair_static_nets {} {
    global slew_margin static_ports
    unset_case_analysis [get_ports $static_ports]
    repair_limits $slew_margin
    follow_tree
}

# Put buffers between each chain input port and the register that it reaches, and keep them from repair.
# Functional timing, which most repairs follow, holds the chain inputs false, and shift-mode repair with two
# corners loaded takes their budget from another register than sign-off does.
proc pad_scan_inputs {count} {
    set padded 0
    foreach port [get_ports -quiet scan_in*] {
        set todo [list [[ord::get_db_block] findNet [get_full_name $port]]]
        while {[llength $todo]} {
            set todo [lassign $todo net]
            if {$net eq "NULL"} {
                continue
            }
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set master [$inst getMaster]
                if {![$term isInputSignal] || [$master isBlock]} {
                    continue
                }
                if {[regexp {^BUF} [$master getName]]} {
                    lappend todo [[$inst findITerm Y] getNet]
                    continue
                }
                if {![$master isSequential]} {
                    continue
                }
                set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
                for {set index 0} {$index < $count} {incr index} {
                    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                        -buffer_name scan_in_pad -net_name scan_in_pad]
                    set_dont_touch $buffer
                }
                incr padded
            }
        }
    }
    puts "route: $padded chain inputs padded with $count buffers each"
}

# Scan chain stitching

source flow/common.tcl
source flow/stitch_order.tcl
load_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# chains of the level: first chain, chain count and the clocks that they shift, in chain order
# Chains that hold cfg_clk flops start with them, so that one lockup latch covers the passage to core_clk.
if {$level eq "cxd_seg"} {
    set chain_groups {{0 8 {core_clk}}}
} else {
    set chain_groups {{32 6 {cfg_clk core_clk}} {38 2 {thru_clk}}}
}
set lockup_master DLLx1_ASAP7_75t_L
set synchronizer_pattern {^(.+_reset)\.stage\[([0-9]+)\]}

# map each clock's source net to the clock
set root_clock {}
set clock_seen {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[string first / $name] < 0} {
            set net [[$block findBTerm $name] getNet]
        } else {
            set net [[sta::sta_to_db_pin $source] getNet]
        }
        dict set root_clock $net [get_name $clock]
    }
}

# collect the scan flops by clock
# The stages of a reset synchronizer stay together and in order, so that no chain ends on a first stage
# and each stage feeds only the next.
set singles {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_of [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "stitch: no clock found behind [$inst getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $synchronizer_pattern $name -> base stage]} {
        dict lappend synchronizers $base [list $stage $inst $x $y $clock]
    } else {
        dict lappend singles $clock [list [list $inst] $x $y]
    }
}
set items $singles
dict for {base stages} $synchronizers {
    set stages [lsort -integer -index 0 $stages]
    lassign [lindex $stages 0] -> -> x y clock
    dict lappend items $clock [list [lmap stage $stages { lindex $stage 1 }] $x $y]
    puts "stitch: synchronizer $base kept in order, [llength $stages] stages on $clock"
}
dict for {clock clock_items} $items {
    puts "stitch: $clock [flop_count $clock_items] scan flops"
}

proc port_centre {name} {
    global block dbu
    set box [[$block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Split each group into sectors of equal flop count around its scan pins, and order each sector as a loop
# that leaves the pins and comes back to them.
set chains {}
foreach group $chain_groups {
    lassign $group first count clocks
    set group_chains {}
    set pin_x 0.0
    set pin_y 0.0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lassign [port_centre "scan_in\[$chain\]"] in_x in_y
        lassign [port_centre "scan_out\[$chain\]"] out_x out_y
        set x [expr {($in_x + $out_x) / 2}]
        set y [expr {($in_y + $out_y) / 2}]
        lappend group_chains [list $chain $x $y]
        set pin_x [expr {$pin_x + $x / $count}]
        set pin_y [expr {$pin_y + $y / $count}]
    }
    set group_items {}
    foreach clock $clocks {
        if {![dict exists $items $clock]} {
            error "stitch: no scan flops on $clock"
        }
        foreach item [dict get $items $clock] {
            lassign $item flops x y
            lappend group_items [list $flops $x $y $clock [expr {atan2($y - $pin_y, $x - $pin_x)}]]
        }
        dict unset items $clock
    }
    set total [flop_count $group_items]
    set sizes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sizes [expr {$total / $count + ($index < $total % $count)}]
    }
    set sectors [split_sectors [lsort -real -index 4 $group_items] $sizes]

    # Give the sectors to the chains in the order of their pins, seen from just outside the pin centre.
    set flop_x [expr {[tcl::mathop::+ {*}[lmap item $group_items { lindex $item 1 }]] / [llength $group_items]}]
    set flop_y [expr {[tcl::mathop::+ {*}[lmap item $group_items { lindex $item 2 }]] / [llength $group_items]}]
    set distance [expr {max(1e-3, hypot($pin_x - $flop_x, $pin_y - $flop_y))}]
    set view_x [expr {$pin_x + ($pin_x - $flop_x) / $distance}]
    set view_y [expr {$pin_y + ($pin_y - $flop_y) / $distance}]
    set group_chains [lsort -real -index 3 [lmap entry $group_chains {
        lassign $entry chain x y
        list $chain $x $y [expr {atan2($y - $view_y, $x - $view_x)}]
    }]]
    foreach sector $sectors entry $group_chains {
        lassign $entry chain chain_x chain_y
        set order {}
        foreach clock $clocks {
            set clock_items {}
            foreach item $sector {
                if {[lindex $item 3] eq $clock} {
                    lappend clock_items $item
                }
            }
            foreach item [loop_order $clock_items $chain_x $chain_y] {
                foreach inst [lindex $item 0] {
                    lappend order [list $inst $clock]
                }
            }
        }
        dict set chains $chain $order
    }
}
if {[dict size $items]} {
    error "stitch: scan flops on clocks outside every chain: [dict keys $items]"
}

# connect each SI to the QN before it, through a lockup latch where the clock changes
set latch_master [$db findMaster $lockup_master]
set latches 0
dict for {chain order} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_clock ""
    set previous_inst NULL
    foreach step $order {
        lassign $step inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            incr latches
            puts "stitch: chain $chain lockup latch from $previous_clock to $clock"
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_clock $clock
        set previous_inst $inst
    }

    # Drive the scan_out port from the last QN through the buffer that synthesis left on the tied output.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] has no output buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
}
puts "stitch: [dict size $chains] chains, $latches lockup latches"

# remove the tie cells left without loads
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr ties
    }
}
puts "stitch: $ties tie cells without loads removed"

# buffer the new nets and the static test nets, repair setup on the chain ends, then legalize
global_connect
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

# report the buffer trees of the static test nets
foreach name {scan_en test_mode} {
    lassign [tree_report [[$block findBTerm $name] getNet]] sinks widest levels
    puts "stitch: $name reaches [join [lmap {master count} $sinks { string cat "$count $master" }] {, }]\
        through $levels buffer levels, at most $widest loads a net"
}

# write the chain order, one chain a line: number, flops from scan_in to scan_out, inversion parity
# Every flop inverts (SDFH has only QN), and buffer trees keep the polarity, so the parity is the length's.
set chain_file [open $build_dir/chains.txt w]
if {$level eq "cxd_top"} {
    # Chains 0 to 31 pass through the partitions: find each partition pin behind a scan_in port.
    set partition_chains {}
    set source [open [file join [file dirname $build_dir] cxd_seg chains.txt]]
    foreach line [split [read $source] \n] {
        if {[regexp {^(\d+) (.*) ([01])$} $line -> chain flops parity]} {
            dict set partition_chains $chain [list $flops $parity]
        }
    }
    close $source
    for {set chain 0} {$chain < 32} {incr chain} {
        lassign [follow_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]] entry inverted_in
        if {$entry eq "NULL" || [[[$entry getInst] getMaster] getName] ne "cxd_seg"} {
            error "stitch: scan_in\[$chain\] reaches no partition"
        }
        set partition [[$entry getInst] getName]
        regexp {\[(\d+)\]} [[$entry getMTerm] getName] -> inner
        set exit_pin [[$entry getInst] findITerm "scan_out\[$inner\]"]
        lassign [follow_buffers [$exit_pin getNet]] port inverted_out
        if {$port eq "NULL" || [$port getName] ne "scan_out\[$chain\]"} {
            error "stitch: $partition scan_out\[$inner\] does not reach scan_out\[$chain\]"
        }
        lassign [dict get $partition_chains $inner] flops parity
        set flops [lmap flop $flops { string cat $partition / $flop }]
        puts $chain_file "$chain [join $flops] [expr {$parity ^ $inverted_in ^ $inverted_out}]"
    }
}
foreach chain [lsort -integer [dict keys $chains]] {
    set flops {}
    set wire 0.0
    set longest 0.0
    set previous {}
    foreach step [dict get $chains $chain] {
        set inst [lindex $step 0]
        lappend flops [string map {\\ ""} [$inst getName]]
        set here [lmap value [$inst getLocation] { expr {$value / $dbu} }]
        if {[llength $previous]} {
            set hop [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            set wire [expr {$wire + $hop}]
            set longest [expr {max($longest, $hop)}]
        }
        set previous $here
    }
    puts $chain_file "$chain [join $flops] [expr {[llength $flops] % 2}]"
    puts [format "stitch: chain %d %d flops, %.0f um between flops, longest hop %.1f um" \
        $chain [llength $flops] $wire $longest]
}
close $chain_file

estimate_parasitics -placement
save_stage stitch
write_verilog $build_dir/stitch.v
report_stage stitch

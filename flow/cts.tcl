# Clock tree and repair

source flow/common.tcl
load_stage $::env(FLOW_PREVIOUS) {SS FF}
if {[info exists repair_area_per_period]} {
    repair_effort $repair_area_per_period
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the inputs, since sign-off wants a cell between each switching port and its logic. Every output
# comes straight from a flop, and buffers there only lengthened the output paths.
buffer_ports -inputs

# take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the
# registers, so they join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set pin [$inst findITerm clk]
        set clock [get_name [lindex [get_property [get_pins [$pin getName /]] clocks] 0]]
        lappend sram_clocks $pin [[$pin getNet] getName] $clock
        $pin disconnect
    }
}

# build the tree
# At the top the partitions' clock pins count with the insertion delay of their views, so the tree clocks
# the top's registers with the partitions' own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[clock_tree_limits $clock_max_slew $clock_max_skew]
report_cts -out_file $build_dir/cts.tree.rpt

# hang each SRAM on the register tree
# Each SRAM gets a clock buffer beside its pin. The buffer is fed from the tree net nearby whose arrival,
# with the wire and the buffer, comes closest to the mean arrival at the registers, and is fed again from
# another net while the SRAM misses that mean by more than the tolerance.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return Inf
    }
    expr {($early + $late) / 2}
}

foreach {pin root clock} $sram_clocks {
    set target [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] SS]]
    lassign [$pin getAvgXY] found x y
    set candidates {}
    set todo [list [$block findNet $root]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
            if {$distance < $sram_clock_reach} {
                lappend candidates [list $net $distance [rising_arrival [$driver getName /]]]
            }
        }
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
                lappend todo [[[$term getInst] findITerm Y] getNet]
            }
        }
    }

    set sram [[$pin getInst] getName]
    set offset [expr {[[$pin getInst] getOrient] eq "MY" ? 3.0 : -3.0}]
    set location [list [expr {$x / double($dbu) + $offset}] [expr {$y / double($dbu)}]]
    set delay $sram_clock_delay
    set buffer ""
    set fed_from ""
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        set best ""
        set miss Inf
        foreach candidate $candidates {
            lassign $candidate net distance arrival
            set guess [expr {abs($arrival + $delay + $sram_clock_wire_delay * $distance - $target)}]
            if {$guess < $miss} {
                set miss $guess
                set best $candidate
            }
        }
        lassign $best net distance arrival
        if {$attempt && $net eq $fed_from} {
            break
        }
        set fed_from $net
        if {$buffer eq ""} {
            $pin connect $net
            set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $sram/clk] \
                -location $location -buffer_name ${sram}_clock -net_name ${sram}_clock]
        } else {
            set input [[$block findInst [get_name $buffer]] findITerm A]
            $input disconnect
            $input connect $net
        }
        set reached [rising_arrival $sram/clk]
        puts [format "cts: %s clocked at %.1f ps from %s, registers at %.1f ps" $sram $reached [$net getName] $target]
        if {abs($reached - $target) <= $sram_clock_tolerance} {
            break
        }
        set delay [expr {$reached - $arrival - $sram_clock_wire_delay * $distance}]
    }
}

# Port budgets follow the tree from here on.
estimate_parasitics -placement
follow_tree
report_clock_latency -scenes SS

# repair slew and load
repair_limits $slew_margin
repair_register_nets

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
repair_static_nets
repair_register_nets
detailed_placement
check_placement

estimate_parasitics -placement
follow_tree
save_stage cts
report_stage cts
report_figures cts

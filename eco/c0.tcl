# C0 functional ECO

source flow/common.tcl
source $::env(FLOW_ECO_HOOKS)
set ::clock_tree_built 1
set start_dir $::env(FLOW_START)

# repair targets, as for B0
set c0_hold_margin 3
set c0_slew_margin 10

# load the routed B0 top with the B0 constraints
read_timing_views {SS FF}
read_db $start_dir/finish.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# freeze the clock network, the registers and the macros
set held_nets {}
set held_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend held_nets [$net getName]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend held_cells [[$term getInst] getName]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getName] in $sram_masters} {
        lappend held_cells [$inst getName]
    }
}
set held_cells [lsort -unique $held_cells]
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
puts "eco: [llength $held_nets] clock nets and [llength $held_cells] clock cells, registers and macros held"

set held_status {}
foreach name $held_cells {
    set inst [$block findInst $name]
    dict set held_status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# count the misses on the B0 wires
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
read_spef $build_dir/eco_start.spef
follow_tree
report_figures eco_start
begin_edits

# Find a classifier register by its bit, as synthesis named it.
proc classifier_flop {register bit} {
    set name "u_classify.$register\[$bit\]\$_DFF_P_"
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    return $inst
}

# Add one cell at the centre of the cells that it connects, with its inputs on the given nets and its
# output on a new net named after it. A net may not take the cell's own name, which netlist readers refuse.
proc add_gate {name master inputs neighbours} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    set x 0
    set y 0
    foreach neighbour $neighbours {
        lassign [$neighbour getLocation] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
    }
    set count [llength $neighbours]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    return $output
}

# Move the D pin of a held register to a new gate whose pin last takes the register's old D net.
proc gate_register {flop name master inputs last} {
    set data [$flop findITerm D]
    set a0_value [$data getNet]
    unset_dont_touch [get_cells [$flop getName]]
    $data disconnect
    set c0_value [add_gate $name $master [concat $inputs [list $last $a0_value]] [list $flop]]
    $data connect $c0_value
    set_dont_touch [get_cells [$flop getName]]
}

# Take the QN nets of a register's bits, which carry their complements.
proc complement_nets {register offset bits} {
    set nets {}
    set flops {}
    foreach bit $bits {
        set flop [classifier_flop $register [expr {$offset + $bit}]]
        lappend flops $flop
        lappend nets [[$flop findITerm QN] getNet]
    }
    list $nets $flops
}

# build the window test of each difference
# window is high when d[30:18] are all ones. With d[31] set, d lies in the coincident window before T exactly
# when window is high; elsewhere in that half C0 takes d as an interval after T.
set differences {
    state0 one_state_diff 0
    state1 one_state_diff 32
    state2 one_state_diff 64
    state3 one_state_diff 96
    ahead one_ahead_diff 0
    two_ahead two_ahead_diff 0
}
set added 0
set top_bit {}
set window {}
foreach {group register offset} $differences {
    lassign [complement_nets $register $offset {30 29 28 27 26 25 24 23 22 21 20 19 18 31}] nets flops
    set upper [add_gate c0_${group}_upper OR5x1_ASAP7_75t_L \
        [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3] E [lindex $nets 4]] \
        [lrange $flops 0 4]]
    set middle [add_gate c0_${group}_middle OR5x1_ASAP7_75t_L \
        [list A [lindex $nets 5] B [lindex $nets 6] C [lindex $nets 7] D [lindex $nets 8] E [lindex $nets 9]] \
        [lrange $flops 5 9]]
    set lower [add_gate c0_${group}_lower OR3x1_ASAP7_75t_L \
        [list A [lindex $nets 10] B [lindex $nets 11] C [lindex $nets 12]] [lrange $flops 10 12]]
    dict set window $group [add_gate c0_${group}_window NOR3x1_ASAP7_75t_L \
        [list A $upper B $middle C $lower] [lrange $flops 0 12]]
    dict set top_bit $group [lindex $nets 13]
    incr added 4
}

# detect a merged width of 65,535
# A partition saturates its width at 65,535, so a pulse of that merged width may start far before T, and it
# stays coincident for every d of 2^31 or more, as in B0. saturated is high when one_width[15:0] are all ones.
lassign [complement_nets one_width 0 {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}] nets flops
set parts {}
foreach {name first} {low 0 middle 5 high 10} {
    lappend parts [add_gate c0_width_${name} OR5x1_ASAP7_75t_L [list A [lindex $nets $first] \
        B [lindex $nets $first+1] C [lindex $nets $first+2] D [lindex $nets $first+3] E [lindex $nets $first+4]] \
        [lrange $flops $first $first+4]]
}
set width_top [add_gate c0_width_top OR2x2_ASAP7_75t_L [list A [lindex $parts 2] B [lindex $nets 15]] [lrange $flops 10 15]]
set saturated [add_gate c0_width_saturated NOR3x1_ASAP7_75t_L [list A [lindex $parts 0] B [lindex $parts 1] C $width_top] \
    $flops]
incr added 5

# gate the coincident outcome of each judged difference
# Bit 2p + 1 of each outcome register is the coincident flag of pattern p. It keeps its A0 value unless d
# lies at 2^31 or more outside the window and the width is not 65,535, where it becomes 0. The counting flag
# needs no change, because A0 never counts such a d and C0 counts no d of 2^31 or more.
set outcomes {
    two_state {state0 state1 state2 state3}
    two_ahead {ahead ahead ahead ahead}
    two_two_ahead {two_ahead two_ahead two_ahead two_ahead}
}
dict for {register groups} $outcomes {
    for {set pattern 0} {$pattern < 4} {incr pattern} {
        set group [lindex $groups $pattern]
        gate_register [classifier_flop $register [expr {2 * $pattern + 1}]] c0_${register}_${pattern}_coincident \
            OA31x2_ASAP7_75t_L [list A1 [dict get $top_bit $group] A2 [dict get $window $group] A3 $saturated] B1
        incr added
    }
}
puts "eco: $added cells added for the C0 classifier rules"

# Find any register by its name, as synthesis gave it.
proc design_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    return $inst
}

proc flop_net {name pin} {
    [[design_flop $name] findITerm $pin] getNet
}

# Tell whether a net is driven, within a few cells, from the given register pin's net.
proc net_reaches {net target depth} {
    if {$net eq $target} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential]} {
            return 0
        }
        foreach input [$inst getITerms] {
            set source [$input getNet]
            if {[$input isInputSignal] && $source ne "NULL" && [net_reaches $source $target [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Put a new gate between an input pin of a held cell and the net on it, with that net on the gate's pin last.
proc gate_pin {inst pin name master inputs last} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    unset_dont_touch [get_cells [$inst getName]]
    $term disconnect
    set macro [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::sram_masters}]
    set near $inst
    foreach other [$old getITerms] {
        if {$macro && [$other isOutputSignal]} {
            set near [$other getInst]
        }
    }
    set new [add_gate $name $master [concat $inputs [list $last $old]] [list $near]]
    $term connect $new
    if {$macro || [[$inst getMaster] isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
    }
    return $new
}

# OR a list of nets together, five at a time, and return the nets left
proc or_groups {prefix nets neighbours} {
    set groups {}
    set index 0
    for {set first 0} {$first < [llength $nets]} {incr first 5} {
        set group [lrange $nets $first [expr {$first + 4}]]
        set master [dict get {1 BUFx2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 3 OR3x1_ASAP7_75t_L 4 OR4x1_ASAP7_75t_L 5 OR5x1_ASAP7_75t_L} [llength $group]]
        set pins {}
        foreach net $group pin {A B C D E} {
            if {$net ne ""} {
                lappend pins $pin $net
            }
        }
        lappend groups [add_gate ${prefix}_$index $master $pins $neighbours]
        incr index
    }
    return $groups
}

set wrap_added [llength [$block getInsts]]
set check_valid_flop [design_flop "u_pri.check_valid\$_DFF_P_"]

# detect the epoch's wrap
# wrap is high in the cycle in which the epoch advances from all ones to 0. advance is the end of a sample
# period (phase 47, 101111 in binary) while an advance is due.
set epoch_nets {}
set epoch_flops {}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend epoch_nets [flop_net "u_pri.epoch\[$bit\]\$_DFFE_PP_" QN]
    lappend epoch_flops [design_flop "u_pri.epoch\[$bit\]\$_DFFE_PP_"]
}
set epoch_open [or_groups c0_epoch_open $epoch_nets $epoch_flops]
set phase_flops {}
foreach bit {0 1 2 3 4 5} {
    lappend phase_flops [design_flop "u_timebase.phase\[$bit\]\$_DFF_P_"]
}
set due_flop [design_flop "u_pri.epoch_due\$_DFF_P_"]
set phase_low [add_gate c0_advance_low OR5x1_ASAP7_75t_L [list A [[$due_flop findITerm QN] getNet] \
    B [flop_net "u_timebase.phase\[0\]\$_DFF_P_" QN] C [flop_net "u_timebase.phase\[1\]\$_DFF_P_" QN] \
    D [flop_net "u_timebase.phase\[2\]\$_DFF_P_" QN] E [flop_net "u_timebase.phase\[3\]\$_DFF_P_" QN]] \
    [concat [list $due_flop] $phase_flops]]
set phase_four [add_gate c0_advance_phase INVx1_ASAP7_75t_L [list A [flop_net "u_timebase.phase\[4\]\$_DFF_P_" QN]] \
    [lrange $phase_flops 4 4]]
set not_advance [add_gate c0_advance_not OR3x1_ASAP7_75t_L [list A $phase_low B $phase_four \
    C [flop_net "u_timebase.phase\[5\]\$_DFF_P_" QN]] $phase_flops]
set wrap_n [add_gate c0_wrap_not OR5x1_ASAP7_75t_L [list A [lindex $epoch_open 0] B [lindex $epoch_open 1] \
    C [lindex $epoch_open 2] D [lindex $epoch_open 3] E $not_advance] $epoch_flops]
set wrap [add_gate c0_wrap INVx1_ASAP7_75t_L [list A $wrap_n] $epoch_flops]

# restart the clear at the wrap
# The clear's clock gate is enabled by an OR2 of the reset and the clear's write, and the wrap joins the
# reset. The clock gate keeps its pins and nets.
set clearing [design_flop "u_pri.clearing\$_DFFE_PP_"]
set clear_gate [[[$clearing findITerm CLK] getNet] getITerms]
set enable_net NULL
foreach term $clear_gate {
    if {[$term isOutputSignal]} {
        set enable_net [[[$term getInst] findITerm ENA] getNet]
    }
}
set enable_or NULL
foreach term [$enable_net getITerms] {
    if {[$term isOutputSignal]} {
        set enable_or [$term getInst]
    }
}
if {$enable_or eq "NULL" || ![string match OR2x* [[$enable_or getMaster] getName]]} {
    error "eco: the clear's clock gate enable is not driven by an OR2"
}
set clearing_qn [[$clearing findITerm QN] getNet]
set write_pin ""
foreach pin {A B} {
    if {[net_reaches [[$enable_or findITerm $pin] getNet] $clearing_qn 3]} {
        set write_pin $pin
    }
}
if {$write_pin eq ""} {
    error "eco: no input of [$enable_or getName] comes from the clear's write"
}
set reset_pin [expr {$write_pin eq "A" ? "B" : "A"}]
puts "eco: clear gate enable [$enable_or getName], write on $write_pin, reset on $reset_pin"
set reset_net [[$enable_or findITerm $reset_pin] getNet]
set write_net [[$enable_or findITerm $write_pin] getNet]
gate_pin $enable_or $reset_pin c0_clear_reset OR2x2_ASAP7_75t_L [list A $wrap] B
gate_register $clearing c0_clearing_wrap OR2x2_ASAP7_75t_L [list A $wrap] B
for {set bit 0} {$bit < 8} {incr bit} {
    gate_register [design_flop "u_pri.clear_address\[$bit\]\$_DFFE_PP_"] c0_clear_address_${bit}_wrap \
        AND2x2_ASAP7_75t_L [list A $wrap_n] B
}

# hold the clear's write while an update is in the pipeline
# The write net and its complement, from which the inverter makes it, both carry the clear's write to the
# RAM schedule. Each of their loads moves to the same signal with the pipeline empty.
set write_inverter NULL
foreach term [$write_net getITerms] {
    if {[$term isOutputSignal]} {
        set write_inverter [$term getInst]
    }
}
if {![string match INVx* [[$write_inverter getMaster] getName]]} {
    error "eco: the clear's write is not made by an inverter"
}
set write_complement [[$write_inverter findITerm A] getNet]
set stage_flops {}
set stage_nets {}
foreach bit {1 2 3} {
    lappend stage_flops [design_flop "u_pri.update_stage\[$bit\]\$_DFF_P_"]
    lappend stage_nets [[[lindex $stage_flops end] findITerm QN] getNet]
}
set idle_write [add_gate c0_clear_write AND4x1_ASAP7_75t_L [list A $write_net B [lindex $stage_nets 0] \
    C [lindex $stage_nets 1] D [lindex $stage_nets 2]] [concat [list $write_inverter] $stage_flops]]
set idle_write_n [add_gate c0_clear_write_not INVx1_ASAP7_75t_L [list A $idle_write] [list $write_inverter]]
set moved 0
foreach {old new keep} [list $write_net $idle_write c0_clear_write $write_complement $idle_write_n [$write_inverter getName]] {
    foreach term [$old getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || [$inst getName] eq $keep} {
            continue
        }
        $term disconnect
        $term connect $new
        incr moved
    }
}
puts "eco: $moved loads of the clear's write moved behind the pipeline test"

# mark no update that the clear discards, and forward nothing across a clear
gate_register $check_valid_flop c0_check_valid_clear AND2x2_ASAP7_75t_L [list A $clearing_qn] B
set clearing_run [add_gate c0_clearing_run NOR2x1_ASAP7_75t_L [list A $clearing_qn B $reset_net] [list $clearing]]
gate_register [design_flop "u_pri.epoch_moved\$_DFF_P_"] c0_epoch_moved_clear OR2x2_ASAP7_75t_L \
    [list A $clearing_run] B

# write 0 in every clear
# check_valid marks the cycle in which a kept update's write reaches the SRAM. In any other write, a clear's
# or a discarded update's, the write data is forced to 0, since the data register holds an update's count.
set update_write [add_gate c0_update_write INVx1_ASAP7_75t_L [list A [[$check_valid_flop findITerm QN] getNet]] \
    [list $check_valid_flop]]
set histogram [[ord::get_db_block] findInst u_pri.u_histogram.u_ram]
if {$histogram eq "NULL"} {
    error "eco: no histogram SRAM"
}
for {set bit 0} {$bit < 32} {incr bit} {
    gate_pin $histogram "wd_in\[$bit\]" c0_histogram_data_$bit AND2x2_ASAP7_75t_L [list A $update_write] B
}

# keep the low byte of CNT_MERGED counting
# Bit 8's next value is 1 at a carry out of a full counter only when no clearing write or reset meets it,
# so the low byte is forced to 0 in exactly that case.
set count_nets {}
set count_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend count_flops [design_flop "u_regs.u_cnt_merged.value\[$bit\]\$_DFF_P_"]
    lappend count_nets [[[lindex $count_flops end] findITerm QN] getNet]
}
set count_open [or_groups c0_merged_open $count_nets $count_flops]
set record_valid [design_flop "u_merge.record_valid\$_DFF_P_"]
set carry_high [[[lindex $count_flops 8] findITerm D] getNet]
set carry_high_n [add_gate c0_merged_high INVx1_ASAP7_75t_L [list A $carry_high] [lrange $count_flops 8 8]]
set count_low [add_gate c0_merged_low OR4x1_ASAP7_75t_L [list A [lindex $count_open 0] B [lindex $count_open 1] \
    C [lindex $count_open 2] D [lindex $count_open 3]] [lrange $count_flops 0 19]]
set count_high [add_gate c0_merged_high_open OR3x1_ASAP7_75t_L [list A [lindex $count_open 4] \
    B [lindex $count_open 5] C [lindex $count_open 6]] [lrange $count_flops 20 31]]
set keep_low [add_gate c0_merged_keep OR4x1_ASAP7_75t_L [list A $count_low B $count_high \
    C [[$record_valid findITerm QN] getNet] D $carry_high_n] [concat [lrange $count_flops 0 8] [list $record_valid]]]
for {set bit 0} {$bit < 8} {incr bit} {
    gate_register [lindex $count_flops $bit] c0_merged_${bit}_wrap AND2x2_ASAP7_75t_L [list A $keep_low] B
}
puts "eco: [expr {[llength [$block getInsts]] - $wrap_added}] cells added for the epoch wrap and CNT_MERGED"

# place and route the new cells, then time them on extracted wires
set edits [finish_edits $platform_dir/rcx_patterns.rules]
puts "eco: edits placed and routed: $edits"
follow_tree
report_figures eco_edit

# hold every cell and net but the new ones
# Repairs may buffer only on the nets that the change touched and resize only the new cells, so that no path
# outside the changed cones gains or changes a cell. The hold repair would otherwise pad
# endpoints elsewhere that meet hold narrowly.
set changed_nets {}
foreach inst [$block getInsts] {
    if {[string match c0_* [$inst getName]]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend changed_nets [$net getName]
            }
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
set unchanged_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getName] ni $changed_nets} {
        lappend unchanged_nets [$net getName]
    }
}
set unchanged_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match c0_* $name] && ![dict exists $held_status $name]} {
        lappend unchanged_cells $name
    }
}
set_dont_touch [get_nets $unchanged_nets]
set_dont_touch [get_cells $unchanged_cells]
puts "eco: repairs limited to [llength $changed_nets] nets of the change"

# repair hold and transition on the changed nets, functional mode first
set repair_options {-skip_cell_moves -skip_last_gasp -skip_placing_again}
repair_eco $setup_margin $c0_hold_margin $c0_slew_margin $platform_dir/rcx_patterns.rules $repair_options

# repair shift-mode hold on the same wires
read_sdc constraints/$level.shift.b0.sdc
set_propagated_clock [all_clocks]
follow_tree
repair_eco $setup_margin $c0_hold_margin $c0_slew_margin $platform_dir/rcx_patterns.rules $repair_options
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
follow_tree
unset_dont_touch [get_nets $unchanged_nets]
unset_dont_touch [get_cells $unchanged_cells]

# give the held cells their placement status back
dict for {name status} $held_status {
    [$block findInst $name] setPlacementStatus $status
}

# fill the rows again and check the wiring
filler_placement $fill_cells
global_connect
check_placement
lassign [check_routed_layout $build_dir/finish.drc.rpt] violations faults
puts "eco: $violations router violations, $faults wiring faults"

# write the C0 layout
write_db $build_dir/finish.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
follow_tree
report_stage finish
report_figures finish

# B0 hold and transition ECO

source flow/common.tcl
set ::clock_tree_built 1
set start_dir $::env(FLOW_START)

# repair targets
# Hold is repaired 3 ps past the B0 limit. On A0's layouts with the B0 margins, sign-off read hold within
# 0.3 ps of the flow, and flat timing read the partition's worst hold as the partition alone does. Slew keeps 10% of the 120 ps limit in hand for the difference between the flow's extraction and
# sign-off's.
set b0_hold_margin 3
set b0_slew_margin 10

# load the routed A0 layout with the B0 constraints
read_timing_views {SS FF}
read_db $start_dir/finish.odb
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# freeze the clock network, the registers and the macros
# Only data cells may be added or resized. Every net of the clock network, every cell that drives one, and
# every register and macro is held, so that no repair buffers, sizes or moves them.
set held_nets {}
set held_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend held_nets [$net getName]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend held_cells [[$term getInst] getName]
            }
        }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getName] in $sram_masters} {
        lappend held_cells [$inst getName]
    }
}
set held_cells [lsort -unique $held_cells]
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
puts "eco: [llength $held_nets] clock nets and [llength $held_cells] clock cells, registers and macros held"

# lock the held cells in place
# The legalizer moves cells that are only held from changes, so each gets the locked status until the
# repairs end.
set held_status {}
foreach name $held_cells {
    set inst [[ord::get_db_block] findInst $name]
    dict set held_status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# count the misses on the A0 wires
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
read_spef $build_dir/eco_start.spef
follow_tree
report_figures eco_start

# ask more hold of the top's core_clk outputs
# Flat timing reads these outputs against the clock pin of a partition register, whose path shares less of the
# tree with the output registers than the top's own reference does. At FF that took 39 ps more of clock
# pessimism from dfs_data[61] than the top alone (35.5 ps of hold slack alone, -3.3 ps flat, with A0's
# layout and the B0 margins). Their hold is therefore repaired 40 ps further in the functional mode.
if {$level eq "cxd_top"} {
    set_output_delay {*}[at_mean_arrival core_clk] -min -40 [get_ports {smp_ready evt_valid evt_data dfs_valid dfs_data}]
}

# repair hold and transition, functional mode first
# The repairs route and extract again in each round, and keep only the rounds that gain.
set repair_options {-skip_cell_moves -skip_last_gasp -skip_placing_again}
repair_eco $setup_margin $b0_hold_margin $b0_slew_margin $platform_dir/rcx_patterns.rules $repair_options

# repair shift-mode hold on the same wires
read_sdc constraints/$level.shift.b0.sdc
set_propagated_clock [all_clocks]
follow_tree
repair_eco $setup_margin $b0_hold_margin $b0_slew_margin $platform_dir/rcx_patterns.rules $repair_options
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
follow_tree

# give the held cells their placement status back
dict for {name status} $held_status {
    [[ord::get_db_block] findInst $name] setPlacementStatus $status
}

# fill the rows again and check the wiring
filler_placement $fill_cells
global_connect
check_placement
lassign [check_routed_layout $build_dir/finish.drc.rpt] violations faults
puts "eco: $violations router violations, $faults wiring faults"

# write the B0 layout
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

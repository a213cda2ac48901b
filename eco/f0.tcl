# F0 port ECO

source flow/common.tcl
set ::clock_tree_built 1
set start_dir $::env(FLOW_START)

# repair targets
# B0's hold and transition ECO, run on F0's routed top, with B0's margins.
set b0_hold_margin 3
set b0_slew_margin 10

# load the routed layout with the B0 constraints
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

# count the misses on the routed wires
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
read_spef $build_dir/eco_start.spef
follow_tree
report_figures eco_start

# ask more of the top's core_clk ports
# Flat timing reads the port paths against the mean clock arrival over the whole block, later than the top's
# own, as at A0. The hold of the outputs is asked 40 ps further, as B0's ECO does. Setup from the east inputs
# is asked 15 ps further: on F0's first routed top flat timing read dfs_ready to the alert output register
# 12 ps worse than the flow, at -1.9 ps after B0's ECO.
set_output_delay {*}[at_mean_arrival core_clk] -min -40 [get_ports {smp_ready evt_valid evt_data dfs_valid dfs_data}]
set_input_delay {*}[at_mean_arrival core_clk] -max 395 [get_ports {evt_ready dfs_ready}]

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

# write the F0 layout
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

# Global and detailed routing

source flow/common.tcl
set ::clock_tree_built 1
load_stage cts {SS FF}
if {[info exists repair_area_per_period]} {
    repair_effort $repair_area_per_period
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# route globally
# The global router stops on any overflow that it can't remove, so no congested layout reaches detailed routing.
global_route -verbose -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing
follow_tree
report_figures route_global

# repair on global routes
global_route -start_incremental
repair_limits $slew_margin
repair_register_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold
repair_static_nets
repair_register_nets
pad_scan_inputs $scan_in_pad_buffers
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing
follow_tree
write_db $build_dir/route_global.odb
report_figures route_repaired

# route in detail
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# repair on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
follow_tree
repair_routed $setup_margin $hold_margin $slew_margin $platform_dir/rcx_patterns.rules

# repair shift-mode hold on the extracted wires
# The functional repair leaves the chain inputs untimed.
if {$routed_shift_repair} {
    read_sdc constraints/$level.shift.sdc
    set_propagated_clock [all_clocks]
    follow_tree
    repair_routed $setup_margin $hold_margin $slew_margin $platform_dir/rcx_patterns.rules
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    follow_tree
}
lassign [check_routed_layout $build_dir/route.drc.rpt] violations faults
puts "route: $violations router violations, $faults wiring faults"

save_stage route
report_stage route

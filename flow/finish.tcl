# Fill and final timing

source flow/common.tcl
set ::clock_tree_built 1
load_stage route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill the rows
filler_placement $fill_cells
global_connect
check_placement

# check the wiring once more with the fill in
detailed_route -check_only -output_drc $build_dir/finish.drc.rpt
puts "finish: [router_violations $build_dir/finish.drc.rpt] router violations, [check_wiring] wiring faults"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/finish.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage finish
report_figures finish

# B0 preview
# The B0 stepping keeps this layout and asks 10 ps of hold uncertainty and 120 ps on every data net.
set_clock_uncertainty -hold $b0_hold_uncertainty [all_clocks]
set channel [open $build_dir/finish.b0 w]
foreach scene {SS FF} {
    puts $channel "hold $scene [corner_slack min $scene] ps"
}
puts $channel "nets over $register_net_slew ps by driver: [slew_census $register_net_slew]"
close $channel
puts "finish: B0 preview\n[exec cat $build_dir/finish.b0]"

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
lassign [check_routed_layout $build_dir/finish.drc.rpt] violations faults
puts "finish: $violations router violations, $faults wiring faults"

# The database and DEF are written before extraction, which drops the router's patches.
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

# B0 preview
# The B0 stepping keeps this layout and asks 10 ps of hold uncertainty and 120 ps on every data net.
set_clock_uncertainty -hold $b0_hold_uncertainty [all_clocks]
set lines {}
foreach scene {SS FF} {
    lappend lines "hold $scene [corner_slack min $scene] ps"
}
lappend lines "nets over $register_net_slew ps by driver: [slew_census $register_net_slew]"
set channel [open $build_dir/finish.b0 w]
foreach line $lines {
    puts "finish: B0 $line"
    puts $channel $line
}
close $channel

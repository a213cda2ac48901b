# Global placement, repair and detailed placement

source flow/common.tcl
load_stage scan
set_routing_layers -signal $signal_layers

# Place for timing at the slow corner with the scan flops and clock gates in.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# The static test nets are under case analysis, so their buffer trees need asking for.
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage place
report_stage place
# List the registers within 50 ps of failing, with the depth and wire of their worst path.
report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $build_dir/place.paths.tsv

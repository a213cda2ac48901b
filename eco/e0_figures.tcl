# E0 figures at both corners

source flow/common.tcl
set ::clock_tree_built 1

# time the E0 layout on its extracted wires
load_stage finish {SS FF}
read_spef $build_dir/final.spef
follow_tree
report_figures finish

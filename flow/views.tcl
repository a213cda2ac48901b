# Partition views at one corner

source flow/common.tcl

# The view is written without the outside driver, whose delay would enter every arc.
set ::cxd_timing_view 1
set ::clock_tree_built 1
load_stage finish
read_spef $build_dir/final.spef

set views_dir $build_dir/views
file mkdir $views_dir
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

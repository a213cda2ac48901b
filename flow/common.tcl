# Stage set-up shared by both levels

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
source flow/asap7.tcl
source flow/settings/$level.tcl

# Read the slow corner's Liberty, and the partition's own view at the top.
proc read_timing_views {} {
    global level partition_views
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
    if {$level eq "cxd_top"} {
        read_liberty $partition_views/cxd_seg_SS.lib
    }
}

# Take up the database of an earlier stage with its constraints.
proc load_stage {stage} {
    global build_dir platform_dir dont_use_cells
    read_timing_views
    read_db $build_dir/$stage.odb
    read_sdc $::env(FLOW_SDC)
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Print the figures that the run table keeps.
proc report_stage {stage} {
    global build_dir
    set report $build_dir/$stage.rpt
    report_design_area > $report
    report_cell_usage >> $report
    if {[llength [all_clocks]]} {
        report_wns >> $report
        report_tns >> $report
        report_checks -path_delay max -group_path_count 10 -format end >> $report
        report_checks -path_delay max -fields {fanout} >> $report
    }
    report_design_area
}

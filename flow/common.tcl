# Stage set-up shared by both levels

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
source flow/asap7.tcl
source flow/settings/$level.tcl

# The flow closes at the slow corner; views are also written for the others.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

# Read one corner's Liberty, and the partition's own view at the top.
proc read_timing_views {} {
    global level partition_views corner
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    if {$level eq "cxd_top"} {
        read_liberty $partition_views/cxd_seg_$corner.lib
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

# Count standard cells by threshold flavour, since SLVT may make up at most 32% of them.
proc flavour_shares {} {
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total [expr max(1, [join [dict values $counts] +])]
    set line "cells $total"
    dict for {flavour count} $counts {
        append line [format ", %sVT %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
    }
    return $line
}

# Print the figures that the run table keeps.
proc report_stage {stage} {
    global build_dir
    set report $build_dir/$stage.rpt
    set shares [flavour_shares]
    puts "stage $stage: $shares"
    report_design_area > $report
    set channel [open $report a]
    puts $channel $shares
    close $channel
    report_cell_usage >> $report
    if {[llength [all_clocks]]} {
        report_wns >> $report
        report_tns >> $report
        report_checks -path_delay max -group_path_count 10 -format end >> $report
        report_checks -path_delay max -fields {fanout} >> $report
    }
    report_design_area
}

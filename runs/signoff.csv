name,figure,value
cxd_seg,bench_corr_lanes,20
cxd_seg,bench_corr_refs_milli,7500
cxd_seg,bench_cycles,146138
cxd_seg,cell_area_um2,12315.4
cxd_seg,core_area_um2,27873.5
cxd_seg,die_area_um2,28284.9
cxd_seg,excepted_endpoints,0
cxd_seg,exceptions,2
cxd_seg,hold_slack_ns,0.009508
cxd_seg,period_ns,0.6944
cxd_seg,power_mw,39.6189
cxd_seg,setup_slack_ns,0.025588
cxd_seg,synth_cells,56918
cxd_seg,timed_endpoints,79364
cxd_seg,wire_length_um,371079
cxd_seg_b0,bench_corr_lanes,20
cxd_seg_b0,bench_corr_refs_milli,7500
cxd_seg_b0,bench_cycles,146138
cxd_seg_b0,cell_area_um2,12315.4
cxd_seg_b0,core_area_um2,27873.5
cxd_seg_b0,die_area_um2,28284.9
cxd_seg_b0,excepted_endpoints,0
cxd_seg_b0,exceptions,2
cxd_seg_b0,hold_slack_ns,0.004508
cxd_seg_b0,period_ns,0.6944
cxd_seg_b0,power_mw,39.6189
cxd_seg_b0,setup_slack_ns,0.025588
cxd_seg_b0,synth_cells,56918
cxd_seg_b0,timed_endpoints,79364
cxd_seg_b0,wire_length_um,371079
cxd_seg_d0,bench_corr_lanes,20
cxd_seg_d0,bench_corr_refs_milli,7500
cxd_seg_d0,bench_cycles,146138
cxd_seg_d0,cell_area_um2,12386.4
cxd_seg_d0,core_area_um2,27873.5
cxd_seg_d0,die_area_um2,28284.9
cxd_seg_d0,excepted_endpoints,0
cxd_seg_d0,exceptions,2
cxd_seg_d0,hold_slack_ns,0.00451
cxd_seg_d0,period_ns,0.6944
cxd_seg_d0,power_mw,39.62
cxd_seg_d0,setup_slack_ns,0.025586
cxd_seg_d0,synth_cells,56918
cxd_seg_d0,timed_endpoints,79364
cxd_seg_d0,wire_length_um,371627
cxd_seg_e0,bench_corr_lanes,20
cxd_seg_e0,bench_corr_refs_milli,7500
cxd_seg_e0,bench_cycles,146138
cxd_seg_e0,cell_area_um2,12386.4
cxd_seg_e0,core_area_um2,27873.5
cxd_seg_e0,die_area_um2,28284.9
cxd_seg_e0,excepted_endpoints,0
cxd_seg_e0,exceptions,2
cxd_seg_e0,hold_slack_ns,0.004373
cxd_seg_e0,period_ns,0.6944
cxd_seg_e0,power_mw,39.5421
cxd_seg_e0,setup_slack_ns,0.009991
cxd_seg_e0,synth_cells,56918
cxd_seg_e0,timed_endpoints,79364
cxd_seg_e0,wire_length_um,371627
cxd_top,bench_corr_lanes,20
cxd_top,bench_corr_refs_milli,7500
cxd_top,bench_cycles,146138
cxd_top,cell_area_um2,7083.39
cxd_top,core_area_um2,49123.1
cxd_top,corr_throughput,1
cxd_top,die_area_um2,164362
cxd_top,excepted_endpoints,80
cxd_top,exceptions,4
cxd_top,hold_slack_ns,0.011241
cxd_top,period_ns,0.6944
cxd_top,power_mw,190.267
cxd_top,setup_slack_ns,0.010314
cxd_top,synth_cells,27766
cxd_top,timed_endpoints,41328
cxd_top,wire_length_um,527036
cxd_top_b0,bench_corr_lanes,20
cxd_top_b0,bench_corr_refs_milli,7500
cxd_top_b0,bench_cycles,146138
cxd_top_b0,cell_area_um2,7110.64
cxd_top_b0,core_area_um2,49123.1
cxd_top_b0,corr_throughput,1
cxd_top_b0,die_area_um2,164362
cxd_top_b0,excepted_endpoints,80
cxd_top_b0,exceptions,4
cxd_top_b0,hold_slack_ns,0.006241
cxd_top_b0,period_ns,0.6944
cxd_top_b0,power_mw,190.266
cxd_top_b0,setup_slack_ns,0.010319
cxd_top_b0,synth_cells,27766
cxd_top_b0,timed_endpoints,41328
cxd_top_b0,wire_length_um,527687
cxd_top_c0,bench_corr_lanes,20
cxd_top_c0,bench_corr_refs_milli,7500
cxd_top_c0,bench_cycles,146138
cxd_top_c0,cell_area_um2,7126.47
cxd_top_c0,core_area_um2,49123.1
cxd_top_c0,corr_throughput,1
cxd_top_c0,die_area_um2,164362
cxd_top_c0,excepted_endpoints,80
cxd_top_c0,exceptions,4
cxd_top_c0,hold_slack_ns,0.006241
cxd_top_c0,period_ns,0.6944
cxd_top_c0,power_mw,190.268
cxd_top_c0,setup_slack_ns,0.010797
cxd_top_c0,synth_cells,27573
cxd_top_c0,timed_endpoints,41328
cxd_top_c0,wire_length_um,529542
cxd_top_d0,bench_corr_lanes,20
cxd_top_d0,bench_corr_refs_milli,7500
cxd_top_d0,bench_cycles,146138
cxd_top_d0,cell_area_um2,7242.32
cxd_top_d0,core_area_um2,49123.1
cxd_top_d0,corr_throughput,1
cxd_top_d0,die_area_um2,164362
cxd_top_d0,excepted_endpoints,80
cxd_top_d0,exceptions,4
cxd_top_d0,hold_slack_ns,0.006241
cxd_top_d0,period_ns,0.6944
cxd_top_d0,power_mw,190.274
cxd_top_d0,setup_slack_ns,0.010809
cxd_top_d0,synth_cells,27573
cxd_top_d0,timed_endpoints,41328
cxd_top_d0,wire_length_um,530253
cxd_top_e0,bench_corr_lanes,20
cxd_top_e0,bench_corr_refs_milli,7500
cxd_top_e0,bench_cycles,146138
cxd_top_e0,cell_area_um2,7242.32
cxd_top_e0,core_area_um2,49123.1
cxd_top_e0,corr_throughput,1
cxd_top_e0,die_area_um2,164362
cxd_top_e0,excepted_endpoints,80
cxd_top_e0,exceptions,4
cxd_top_e0,hold_slack_ns,0.006241
cxd_top_e0,period_ns,0.6944
cxd_top_e0,power_mw,189.721
cxd_top_e0,setup_slack_ns,0.002732
cxd_top_e0,synth_cells,27573
cxd_top_e0,timed_endpoints,41328
cxd_top_e0,wire_length_um,530253
cxd_top_f0,bench_corr_lanes,20
cxd_top_f0,bench_corr_refs_milli,7500
cxd_top_f0,bench_cycles,146138
cxd_top_f0,cell_area_um2,8058.13
cxd_top_f0,core_area_um2,49123.1
cxd_top_f0,corr_throughput,1
cxd_top_f0,die_area_um2,164362
cxd_top_f0,excepted_endpoints,80
cxd_top_f0,exceptions,4
cxd_top_f0,hold_slack_ns,0.007364
cxd_top_f0,period_ns,0.6944
cxd_top_f0,power_mw,191.322
cxd_top_f0,setup_slack_ns,0.015029
cxd_top_f0,synth_cells,31701
cxd_top_f0,timed_endpoints,43822
cxd_top_f0,wire_length_um,569322

{
 "top": "cxd_seg",
 "files": [
  "rtl/cxd_pkg.sv",
  "rtl/cxd_clock_gate.sv",
  "rtl/cxd_ram_256x128.sv",
  "rtl/cxd_ram_256x64.sv",
  "rtl/cxd_ram_64x256.sv",
  "rtl/cxd_reset_sync.sv",
  "rtl/cxd_seg.sv",
  "rtl/seg_corr.sv",
  "rtl/seg_corr_control.sv",
  "rtl/seg_corr_feed.sv",
  "rtl/seg_corr_history.sv",
  "rtl/seg_corr_jobs.sv",
  "rtl/seg_corr_lane.sv",
  "rtl/seg_corr_post.sv",
  "rtl/seg_corr_stamps.sv",
  "rtl/seg_corr_taps.sv",
  "rtl/seg_counter.sv",
  "rtl/seg_decide.sv",
  "rtl/seg_intake.sv",
  "rtl/seg_pulse.sv",
  "rtl/seg_queue.sv",
  "rtl/seg_regs.sv",
  "rtl/seg_setting.sv",
  "rtl/seg_stf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.6944,
   "target_ns": 0.6944
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cxd_tb",
  "files": [
   "rtl/cxd_ram_256x32.sv",
   "rtl/cxd_top.sv",
   "rtl/top_alert_queue.sv",
   "rtl/top_axi_slave.sv",
   "rtl/top_boundary_fifo.sv",
   "rtl/top_classify.sv",
   "rtl/top_counter.sv",
   "rtl/top_events.sv",
   "rtl/top_ingress.sv",
   "rtl/top_merge.sv",
   "rtl/top_output_stage.sv",
   "rtl/top_pri.sv",
   "rtl/top_regs.sv",
   "rtl/top_reset_hold.sv",
   "rtl/top_thru.sv",
   "rtl/top_timebase.sv",
   "tb/cxd_tb_axi.sv",
   "tb/cxd_tb_samples.sv",
   "tb/cxd_tb_sink.sv",
   "tb/cxd_tb_thru.sv",
   "tb/cxd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_seg0",
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=resets",
   "+test=reset_min +seed=3",
   "+test=axi",
   "+test=cfg_phase",
   "+test=review",
   "+test=rotation",
   "+test=histogram"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/gen_cases.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings/cxd_seg.tcl",
  "sdc": [
   "constraints/cxd_seg.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

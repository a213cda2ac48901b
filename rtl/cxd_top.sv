// Beryl-CXD top level
module cxd_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_phase,
  input  logic         cfg_rst_n,
  input  logic         thru_clk,
  input  logic         thru_rst_n,
  input  logic [3:0]   smp_valid,
  output logic [3:0]   smp_ready,
  input  logic [95:0]  smp_data,
  input  logic [7:0]   smp_sub,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,
  output logic         dfs_valid,
  input  logic         dfs_ready,
  output logic [63:0]  dfs_data,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic [255:0] thru_in_data,
  input  logic [15:0]  thru_in_ctrl,
  output logic [255:0] thru_out_data,
  output logic [15:0]  thru_out_ctrl,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic             core_reset_n;
  logic             core_open;
  logic [3:0]       seg_rst_n;

  logic [31:0]      ts_count;
  logic             period_end;
  logic [3:0][31:0] seg_ts_count;

  logic [3:0]       seg_smp_valid;
  logic [3:0]       seg_smp_ready;
  logic [3:0][23:0] seg_smp_data;
  logic [3:0][1:0]  seg_smp_sub;
  logic [3:0]       seg_desc_valid;
  logic [3:0]       seg_desc_ready;
  logic [3:0][63:0] seg_desc_data;
  logic [3:0]       seg_evt_valid;
  logic [3:0]       seg_evt_ready;
  logic [3:0][63:0] seg_evt_data;
  logic [3:0]       seg_cfg_req;
  logic [3:0]       seg_cfg_write;
  logic [3:0][12:0] seg_cfg_addr;
  logic [3:0][31:0] seg_cfg_wdata;
  logic [3:0]       seg_cfg_ack;
  logic [3:0][31:0] seg_cfg_rdata;

  logic [4:0]       ctrl;
  logic [15:0]      merge_gap;
  logic [3:0]       pri_shift;
  logic [4:0]       pri_depth;
  logic [11:0]      pri_peak;
  logic [31:0]      pri_epoch;
  logic [15:0]      pri_tol;
  logic [3:0][31:0] pattern_width;
  logic [3:0][31:0] pattern_pri;
  logic [3:0][31:0] pattern_count;
  logic [3:0][7:0]  pattern_state;

  logic             desc_taken;
  logic             fold_valid;
  logic [31:0]      fold_start;
  logic [31:0]      fold_end;
  logic [15:0]      fold_mask;
  logic [3:0]       fold_target;
  logic [3:0]       fold_joined;
  logic [3:0]       fold_closed;
  logic             record_valid;
  logic             record_early;
  logic [31:0]      record_start;
  logic [31:0]      record_end;
  logic [15:0]      record_mask;
  logic [11:0]      record_peak;
  logic             merged_valid;
  logic [63:0]      merged_data;
  logic             merged_dropped;

  logic             alert_valid;
  logic [3:0]       alert_patterns;
  logic [15:0]      alert_mask;
  logic [31:0]      alert_start;
  logic [7:0]       alert_width;
  logic [2:0]       alerts_raised;
  logic [2:0]       alerts_dropped;

  logic [19:0]      epoch;
  logic [3:0]       candidate_valid;
  logic [3:0][15:0] candidate_interval;
  logic [3:0][11:0] candidate_count;
  logic [4:0]       diff_dropped;
  logic [7:0]       record_address;
  logic             history_restart;
  logic             window_req;
  logic             window_history;
  logic [7:0]       window_index;
  logic [1:0]       window_word;
  logic             window_ack;
  logic [31:0]      window_data;

  // core reset
  cxd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  top_reset_hold u_core_hold (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .open  (core_open)
  );

  // give each partition a registered copy of the core reset
  always_ff @(posedge core_clk) begin
    seg_rst_n <= {4{core_reset_n}};
  end

  top_timebase u_timebase (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .ts_count     (ts_count),
    .period_end   (period_end),
    .seg_ts_count (seg_ts_count)
  );

  top_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .open          (core_open),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_sub       (smp_sub),
    .seg_smp_valid (seg_smp_valid),
    .seg_smp_ready (seg_smp_ready),
    .seg_smp_data  (seg_smp_data),
    .seg_smp_sub   (seg_smp_sub)
  );

  top_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .seg_desc_valid (seg_desc_valid),
    .seg_desc_ready (seg_desc_ready),
    .seg_desc_data  (seg_desc_data),
    .ts_count       (ts_count),
    .merge_enable   (ctrl[0]),
    .events_enable  (ctrl[3]),
    .merge_gap      (merge_gap),
    .desc_taken     (desc_taken),
    .fold_valid     (fold_valid),
    .fold_start     (fold_start),
    .fold_end       (fold_end),
    .fold_mask      (fold_mask),
    .fold_target    (fold_target),
    .fold_joined    (fold_joined),
    .fold_closed    (fold_closed),
    .record_valid   (record_valid),
    .record_early   (record_early),
    .record_start   (record_start),
    .record_end     (record_end),
    .record_mask    (record_mask),
    .record_peak    (record_peak),
    .merged_valid   (merged_valid),
    .merged_data    (merged_data)
  );

  top_classify u_classify (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .classify_enable    (ctrl[1]),
    .cand_bypass        (ctrl[4]),
    .pattern_width      (pattern_width),
    .pattern_pri        (pattern_pri),
    .pattern_count      (pattern_count),
    .pri_tol            (pri_tol),
    .candidate_valid    (candidate_valid),
    .candidate_interval (candidate_interval),
    .fold_valid         (fold_valid),
    .fold_start         (fold_start),
    .fold_end           (fold_end),
    .fold_mask          (fold_mask),
    .fold_target        (fold_target),
    .fold_joined        (fold_joined),
    .fold_closed        (fold_closed),
    .alert_valid        (alert_valid),
    .alert_patterns     (alert_patterns),
    .alert_mask         (alert_mask),
    .alert_start        (alert_start),
    .alert_width        (alert_width),
    .pattern_state      (pattern_state)
  );

  assign alerts_raised = 3'(alert_patterns[0]) + 3'(alert_patterns[1]) + 3'(alert_patterns[2])
                       + 3'(alert_patterns[3]);

  top_alert_queue u_alert (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .open           (core_open),
    .alert_valid    (alert_valid),
    .alert_patterns (alert_patterns),
    .alert_mask     (alert_mask),
    .alert_start    (alert_start),
    .alert_width    (alert_width),
    .dropped        (alerts_dropped),
    .dfs_valid      (dfs_valid),
    .dfs_ready      (dfs_ready),
    .dfs_data       (dfs_data)
  );

  top_pri u_pri (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .period_end         (period_end),
    .search_enable      (ctrl[2]),
    .pri_shift          (pri_shift),
    .pri_depth          (pri_depth),
    .pri_peak           (pri_peak),
    .pri_epoch          (pri_epoch),
    .record_valid       (record_valid),
    .record_start       (record_start),
    .record_end         (record_end),
    .record_mask        (record_mask),
    .record_peak        (record_peak),
    .record_address     (record_address),
    .history_restart    (history_restart),
    .epoch              (epoch),
    .candidate_valid    (candidate_valid),
    .candidate_interval (candidate_interval),
    .candidate_count    (candidate_count),
    .diff_dropped       (diff_dropped),
    .window_req             (window_req),
    .window_history         (window_history),
    .window_index           (window_index),
    .window_word            (window_word),
    .window_ack             (window_ack),
    .window_data            (window_data)
  );

  top_events u_events (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .open           (core_open),
    .seg_evt_valid  (seg_evt_valid),
    .seg_evt_ready  (seg_evt_ready),
    .seg_evt_data   (seg_evt_data),
    .merged_valid   (merged_valid),
    .merged_data    (merged_data),
    .merged_dropped (merged_dropped),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data)
  );

  top_regs u_regs (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .core_open          (core_open),
    .cfg_phase          (cfg_phase),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .seg_cfg_req        (seg_cfg_req),
    .seg_cfg_write      (seg_cfg_write),
    .seg_cfg_addr       (seg_cfg_addr),
    .seg_cfg_wdata      (seg_cfg_wdata),
    .seg_cfg_ack        (seg_cfg_ack),
    .seg_cfg_rdata      (seg_cfg_rdata),
    .ctrl               (ctrl),
    .merge_gap          (merge_gap),
    .pri_shift          (pri_shift),
    .pri_depth          (pri_depth),
    .pri_peak           (pri_peak),
    .pri_epoch          (pri_epoch),
    .pri_tol            (pri_tol),
    .pattern_width      (pattern_width),
    .pattern_pri        (pattern_pri),
    .pattern_count      (pattern_count),
    .ts_count           (ts_count),
    .epoch              (epoch),
    .pattern_state      (pattern_state),
    .candidate_valid    (candidate_valid),
    .candidate_interval (candidate_interval),
    .candidate_count    (candidate_count),
    .alerts_raised      (alerts_raised),
    .alerts_dropped     (alerts_dropped),
    .diff_dropped       (diff_dropped),
    .merged_closed      (record_valid),
    .closed_early       (record_early),
    .desc_taken         (desc_taken),
    .event_dropped      (merged_dropped),
    .record_address     (record_address),
    .history_restart    (history_restart),
    .window_req             (window_req),
    .window_history         (window_history),
    .window_index           (window_index),
    .window_word            (window_word),
    .window_ack             (window_ack),
    .window_data            (window_data)
  );

  top_thru u_thru (
    .thru_clk   (thru_clk),
    .thru_rst_n (thru_rst_n),
    .test_mode  (test_mode),
    .in_data    (thru_in_data),
    .in_ctrl    (thru_in_ctrl),
    .out_data   (thru_out_data),
    .out_ctrl   (thru_out_ctrl)
  );

  // segment partitions
  cxd_seg u_seg0 (
    .core_clk   (core_clk),
    .rst_n      (seg_rst_n[0]),
    .smp_valid  (seg_smp_valid[0]),
    .smp_ready  (seg_smp_ready[0]),
    .smp_data   (seg_smp_data[0]),
    .smp_sub    (seg_smp_sub[0]),
    .ts_count   (seg_ts_count[0]),
    .cfg_req    (seg_cfg_req[0]),
    .cfg_write  (seg_cfg_write[0]),
    .cfg_addr   (seg_cfg_addr[0]),
    .cfg_wdata  (seg_cfg_wdata[0]),
    .cfg_ack    (seg_cfg_ack[0]),
    .cfg_rdata  (seg_cfg_rdata[0]),
    .desc_valid (seg_desc_valid[0]),
    .desc_ready (seg_desc_ready[0]),
    .desc_data  (seg_desc_data[0]),
    .evt_valid  (seg_evt_valid[0]),
    .evt_ready  (seg_evt_ready[0]),
    .evt_data   (seg_evt_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  cxd_seg u_seg1 (
    .core_clk   (core_clk),
    .rst_n      (seg_rst_n[1]),
    .smp_valid  (seg_smp_valid[1]),
    .smp_ready  (seg_smp_ready[1]),
    .smp_data   (seg_smp_data[1]),
    .smp_sub    (seg_smp_sub[1]),
    .ts_count   (seg_ts_count[1]),
    .cfg_req    (seg_cfg_req[1]),
    .cfg_write  (seg_cfg_write[1]),
    .cfg_addr   (seg_cfg_addr[1]),
    .cfg_wdata  (seg_cfg_wdata[1]),
    .cfg_ack    (seg_cfg_ack[1]),
    .cfg_rdata  (seg_cfg_rdata[1]),
    .desc_valid (seg_desc_valid[1]),
    .desc_ready (seg_desc_ready[1]),
    .desc_data  (seg_desc_data[1]),
    .evt_valid  (seg_evt_valid[1]),
    .evt_ready  (seg_evt_ready[1]),
    .evt_data   (seg_evt_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  cxd_seg u_seg2 (
    .core_clk   (core_clk),
    .rst_n      (seg_rst_n[2]),
    .smp_valid  (seg_smp_valid[2]),
    .smp_ready  (seg_smp_ready[2]),
    .smp_data   (seg_smp_data[2]),
    .smp_sub    (seg_smp_sub[2]),
    .ts_count   (seg_ts_count[2]),
    .cfg_req    (seg_cfg_req[2]),
    .cfg_write  (seg_cfg_write[2]),
    .cfg_addr   (seg_cfg_addr[2]),
    .cfg_wdata  (seg_cfg_wdata[2]),
    .cfg_ack    (seg_cfg_ack[2]),
    .cfg_rdata  (seg_cfg_rdata[2]),
    .desc_valid (seg_desc_valid[2]),
    .desc_ready (seg_desc_ready[2]),
    .desc_data  (seg_desc_data[2]),
    .evt_valid  (seg_evt_valid[2]),
    .evt_ready  (seg_evt_ready[2]),
    .evt_data   (seg_evt_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  cxd_seg u_seg3 (
    .core_clk   (core_clk),
    .rst_n      (seg_rst_n[3]),
    .smp_valid  (seg_smp_valid[3]),
    .smp_ready  (seg_smp_ready[3]),
    .smp_data   (seg_smp_data[3]),
    .smp_sub    (seg_smp_sub[3]),
    .ts_count   (seg_ts_count[3]),
    .cfg_req    (seg_cfg_req[3]),
    .cfg_write  (seg_cfg_write[3]),
    .cfg_addr   (seg_cfg_addr[3]),
    .cfg_wdata  (seg_cfg_wdata[3]),
    .cfg_ack    (seg_cfg_ack[3]),
    .cfg_rdata  (seg_cfg_rdata[3]),
    .desc_valid (seg_desc_valid[3]),
    .desc_ready (seg_desc_ready[3]),
    .desc_data  (seg_desc_data[3]),
    .evt_valid  (seg_evt_valid[3]),
    .evt_ready  (seg_evt_ready[3]),
    .evt_data   (seg_evt_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // The top chains are stitched in the layout flow.
  assign scan_out[39:32] = 8'b0;

endmodule

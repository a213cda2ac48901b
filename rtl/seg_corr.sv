// Cellular sync correlator
module seg_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        dec_valid,
  input  logic [1:0]  dec_sub,
  input  logic [7:0]  dec_i,
  input  logic [7:0]  dec_q,
  input  logic [31:0] dec_ts,
  input  logic        enable,
  input  logic [31:0] ref_enable,
  input  logic [15:0] threshold,
  input  logic        ref_req,
  input  logic        ref_write,
  input  logic [7:0]  ref_word,
  input  logic [1:0]  ref_lane,
  input  logic [31:0] ref_wdata,
  output logic        ref_ack,
  output logic [31:0] ref_rdata,
  output logic        peak_valid,
  output logic [1:0]  peak_sub,
  output logic [4:0]  peak_ref,
  output logic [4:0]  peak_lane,
  output logic [31:0] peak_ts,
  output logic [13:0] peak_mag,
  output logic        job_done,
  output logic        overrun,
  output logic [6:0]  rotation
);

  localparam int LANES = cxd_pkg::LANES;

  // Timestamps are kept for two batches and four more samples of each subchannel, which covers
  // every job that can still be waiting while no subchannel tag is out of order.
  localparam int STAMP_DEPTH = 2 * LANES + 4;
  localparam int STAMP_BITS  = $clog2(STAMP_DEPTH);

  // sample history
  logic                  request_0;
  logic [5:0]            request_word_0;
  logic                  grant_0;
  logic                  fill_0;
  logic                  request_1;
  logic [5:0]            request_word_1;
  logic                  grant_1;
  logic                  fill_1;
  logic [255:0]          fill_word;
  logic                  batch_ready;
  logic [7:0]            batch_ring_base;
  logic [STAMP_BITS-1:0] batch_stamp_base;

  seg_corr_history #(
    .STAMP_DEPTH (STAMP_DEPTH),
    .STAMP_BITS  (STAMP_BITS)
  ) u_history (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .dec_valid        (dec_valid),
    .dec_sub          (dec_sub),
    .dec_i            (dec_i),
    .dec_q            (dec_q),
    .request_0        (request_0),
    .request_word_0   (request_word_0),
    .grant_0          (grant_0),
    .fill_0           (fill_0),
    .request_1        (request_1),
    .request_word_1   (request_word_1),
    .grant_1          (grant_1),
    .fill_1           (fill_1),
    .fill_word        (fill_word),
    .batch_ready      (batch_ready),
    .batch_ring_base  (batch_ring_base),
    .batch_stamp_base (batch_stamp_base)
  );

  // timestamps
  logic                  stamp_read;
  logic [1:0]            stamp_sub;
  logic [STAMP_BITS-1:0] stamp_index;
  logic [31:0]           stamp;

  seg_corr_stamps #(
    .STAMP_DEPTH (STAMP_DEPTH),
    .STAMP_BITS  (STAMP_BITS)
  ) u_stamps (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .write       (dec_valid),
    .write_sub   (dec_sub),
    .write_stamp (dec_ts),
    .read        (stamp_read),
    .read_sub    (stamp_sub),
    .read_index  (stamp_index),
    .read_stamp  (stamp)
  );

  // job table
  logic                  pop;
  logic                  head_valid;
  logic [4:0]            head_ref;
  logic [1:0]            head_sub;
  logic [7:0]            head_ring_base;
  logic [STAMP_BITS-1:0] head_stamp_base;
  logic                  restart;

  seg_corr_jobs #(
    .STAMP_BITS (STAMP_BITS)
  ) u_jobs (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .ref_enable       (ref_enable),
    .batch_ready      (batch_ready),
    .batch_ring_base  (batch_ring_base),
    .batch_stamp_base (batch_stamp_base),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_ref         (head_ref),
    .head_sub         (head_sub),
    .head_ring_base   (head_ring_base),
    .head_stamp_base  (head_stamp_base),
    .restart          (restart),
    .overrun          (overrun),
    .rotation         (rotation)
  );

  // sequencer
  logic                  start_0;
  logic                  start_1;
  logic [1:0]            start_sub;
  logic [7:0]            start_addr;
  logic                  can_take_0;
  logic                  can_take_1;
  logic                  take_0;
  logic                  take_1;
  logic                  tail_0;
  logic                  tail_1;
  logic                  tap_read;
  logic [7:0]            tap_word;
  logic                  tap_advance;
  logic                  load_early;
  logic                  shift_early;
  logic                  first_early;
  logic                  last_early;
  logic                  drain_early;
  logic                  scan_early;
  logic                  scan_last_early;
  logic [4:0]            post_ref;
  logic [1:0]            post_sub;
  logic [STAMP_BITS-1:0] post_stamp_base;

  seg_corr_control #(
    .STAMP_BITS (STAMP_BITS)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_ref        (head_ref),
    .head_sub        (head_sub),
    .head_ring_base  (head_ring_base),
    .head_stamp_base (head_stamp_base),
    .restart         (restart),
    .pop             (pop),
    .start_0         (start_0),
    .start_1         (start_1),
    .start_sub       (start_sub),
    .start_addr      (start_addr),
    .can_take_0      (can_take_0),
    .can_take_1      (can_take_1),
    .take_0          (take_0),
    .take_1          (take_1),
    .tail_0          (tail_0),
    .tail_1          (tail_1),
    .tap_read        (tap_read),
    .tap_word        (tap_word),
    .tap_advance     (tap_advance),
    .load_early      (load_early),
    .shift_early     (shift_early),
    .first_early     (first_early),
    .last_early      (last_early),
    .drain_early     (drain_early),
    .scan_early      (scan_early),
    .scan_last_early (scan_last_early),
    .post_ref        (post_ref),
    .post_sub        (post_sub),
    .post_stamp_base (post_stamp_base)
  );

  // feeders, one streaming the running job and one preloading the next
  logic        out_valid_0;
  logic        out_tail_0;
  logic [15:0] out_sample_0;
  logic [15:0] out_power_0;
  logic        out_valid_1;
  logic        out_tail_1;
  logic [15:0] out_sample_1;
  logic [15:0] out_power_1;

  seg_corr_feed u_feed_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (start_0),
    .start_sub    (start_sub),
    .start_addr   (start_addr),
    .can_take     (can_take_0),
    .take         (take_0),
    .take_tail    (tail_0),
    .request      (request_0),
    .request_word (request_word_0),
    .grant        (grant_0),
    .fill         (fill_0),
    .fill_word    (fill_word),
    .out_valid    (out_valid_0),
    .out_tail     (out_tail_0),
    .out_sample   (out_sample_0),
    .out_power    (out_power_0)
  );

  seg_corr_feed u_feed_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (start_1),
    .start_sub    (start_sub),
    .start_addr   (start_addr),
    .can_take     (can_take_1),
    .take         (take_1),
    .take_tail    (tail_1),
    .request      (request_1),
    .request_word (request_word_1),
    .grant        (grant_1),
    .fill         (fill_1),
    .fill_word    (fill_word),
    .out_valid    (out_valid_1),
    .out_tail     (out_tail_1),
    .out_sample   (out_sample_1),
    .out_power    (out_power_1)
  );

  // route the feeder outputs to the window and the shadow
  logic        tail_feed_0;
  logic        tail_feed_1;
  logic        shadow_feed_0;
  logic        shadow_feed_1;
  logic [15:0] tail_sample;
  logic [15:0] tail_power;
  logic        shadow_shift;
  logic [15:0] shadow_sample;
  logic [15:0] shadow_power;

  assign tail_feed_0   = out_valid_0 && out_tail_0;
  assign tail_feed_1   = out_valid_1 && out_tail_1;
  assign shadow_feed_0 = out_valid_0 && !out_tail_0;
  assign shadow_feed_1 = out_valid_1 && !out_tail_1;

  always_ff @(posedge clk) begin
    if (tail_feed_0) begin
      tail_sample <= out_sample_0;
      tail_power  <= out_power_0;
    end else if (tail_feed_1) begin
      tail_sample <= out_sample_1;
      tail_power  <= out_power_1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_shift <= 1'b0;
    end else begin
      shadow_shift <= shadow_feed_0 || shadow_feed_1;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_feed_0) begin
      shadow_sample <= out_sample_0;
      shadow_power  <= out_power_0;
    end else if (shadow_feed_1) begin
      shadow_sample <= out_sample_1;
      shadow_power  <= out_power_1;
    end
  end

  // reference RAM and taps
  logic [7:0] tap;

  seg_corr_taps u_taps (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .tap_read    (tap_read),
    .tap_word    (tap_word),
    .tap_advance (tap_advance),
    .tap         (tap),
    .ref_req     (ref_req),
    .ref_write   (ref_write),
    .ref_word    (ref_word),
    .ref_lane    (ref_lane),
    .ref_wdata   (ref_wdata),
    .ref_ack     (ref_ack),
    .ref_rdata   (ref_rdata)
  );

  // lanes
  logic [15:0]        lane_shadow_sample [LANES + 1];
  logic [15:0]        lane_shadow_power  [LANES + 1];
  logic [15:0]        lane_window_sample [LANES + 1];
  logic [15:0]        lane_window_power  [LANES + 1];
  logic signed [19:0] lane_real          [LANES + 1];
  logic signed [19:0] lane_imag          [LANES + 1];
  logic [22:0]        lane_power         [LANES + 1];

  assign lane_shadow_sample[LANES] = shadow_sample;
  assign lane_shadow_power[LANES]  = shadow_power;
  assign lane_window_sample[LANES] = tail_sample;
  assign lane_window_power[LANES]  = tail_power;
  assign lane_real[LANES]          = 20'sd0;
  assign lane_imag[LANES]          = 20'sd0;
  assign lane_power[LANES]         = 23'd0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    seg_corr_lane u_lane (
      .clk              (clk),
      .test_mode        (test_mode),
      .load_early       (load_early),
      .shift_early      (shift_early),
      .first_early      (first_early),
      .last_early       (last_early),
      .drain_early      (drain_early),
      .tap_in           (tap),
      .shadow_shift     (shadow_shift),
      .shadow_sample_in (lane_shadow_sample[l + 1]),
      .shadow_power_in  (lane_shadow_power[l + 1]),
      .shadow_sample    (lane_shadow_sample[l]),
      .shadow_power     (lane_shadow_power[l]),
      .window_sample_in (lane_window_sample[l + 1]),
      .window_power_in  (lane_window_power[l + 1]),
      .window_sample    (lane_window_sample[l]),
      .window_power     (lane_window_power[l]),
      .chain_real_in    (lane_real[l + 1]),
      .chain_imag_in    (lane_imag[l + 1]),
      .chain_power_in   (lane_power[l + 1]),
      .result_real      (lane_real[l]),
      .result_imag      (lane_imag[l]),
      .result_power     (lane_power[l])
    );
  end

  // peak search
  seg_corr_post #(
    .STAMP_DEPTH (STAMP_DEPTH),
    .STAMP_BITS  (STAMP_BITS)
  ) u_post (
    .clk             (clk),
    .rst_n           (rst_n),
    .threshold       (threshold),
    .scan_early      (scan_early),
    .scan_last_early (scan_last_early),
    .post_ref        (post_ref),
    .post_sub        (post_sub),
    .post_stamp_base (post_stamp_base),
    .result_real     (lane_real[0]),
    .result_imag     (lane_imag[0]),
    .result_power    (lane_power[0]),
    .stamp_read      (stamp_read),
    .stamp_sub       (stamp_sub),
    .stamp_index     (stamp_index),
    .stamp           (stamp),
    .peak_valid      (peak_valid),
    .peak_sub        (peak_sub),
    .peak_ref        (peak_ref),
    .peak_lane       (peak_lane),
    .peak_ts         (peak_ts),
    .peak_mag        (peak_mag),
    .job_done        (job_done)
  );

  // Lane 0 has no neighbour to pass its window to.
  logic unused;

  assign unused = ^{lane_shadow_sample[0], lane_shadow_power[0], lane_window_sample[0], lane_window_power[0]};

endmodule

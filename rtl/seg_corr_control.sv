// Correlator job sequencer
module seg_corr_control #(
  parameter int STAMP_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  head_valid,
  input  logic [4:0]            head_ref,
  input  logic [1:0]            head_sub,
  input  logic [7:0]            head_ring_base,
  input  logic [STAMP_BITS-1:0] head_stamp_base,
  input  logic                  restart,
  output logic                  pop,

  output logic                  start_0,
  output logic                  start_1,
  output logic [1:0]            start_sub,
  output logic [7:0]            start_addr,
  input  logic                  can_take_0,
  input  logic                  can_take_1,
  output logic                  take_0,
  output logic                  take_1,
  output logic                  tail_0,
  output logic                  tail_1,

  output logic                  tap_read,
  output logic [7:0]            tap_word,
  output logic                  tap_advance,

  output logic                  load_early,
  output logic                  shift_early,
  output logic                  first_early,
  output logic                  last_early,
  output logic                  drain_early,

  output logic                  scan_early,
  output logic                  scan_last_early,
  output logic [4:0]            post_ref,
  output logic [1:0]            post_sub,
  output logic [STAMP_BITS-1:0] post_stamp_base
);

  localparam int LANES = cxd_pkg::LANES;
  localparam logic [6:0] LAST_TAP = 7'(cxd_pkg::TAPS - 1);

  // prepare the head job on the free feeder
  // A job reads 127 samples before its outputs, so its stream starts 127 samples before the batch.
  logic       preparing;
  logic       prepare_feeder;
  logic [4:0] preloaded;
  logic       preload_done;
  logic       preload_take;
  logic       prepare;
  logic       launch;
  logic       timer_active;
  logic [6:0] timer;
  logic       run_feeder;

  assign prepare      = head_valid && !preparing && !restart;
  assign preload_done = (preloaded == 5'(LANES));
  assign preload_take = preparing && !preload_done && (prepare_feeder ? can_take_1 : can_take_0);
  assign launch       = preparing && preload_done && !restart && (!timer_active || (timer == LAST_TAP));
  assign pop          = launch;

  assign start_0    = prepare && !prepare_feeder;
  assign start_1    = prepare && prepare_feeder;
  assign start_sub  = head_sub;
  assign start_addr = head_ring_base + 8'd129;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preparing      <= 1'b0;
      prepare_feeder <= 1'b0;
      preloaded      <= 5'd0;
    end else begin
      if (restart || launch) begin
        preparing <= 1'b0;
      end else if (prepare) begin
        preparing <= 1'b1;
        preloaded <= 5'd0;
      end else if (preload_take) begin
        preloaded <= preloaded + 5'd1;
      end
      if (launch) begin
        prepare_feeder <= !prepare_feeder;
      end
    end
  end

  // time the running job
  logic [4:0]            job_ref;
  logic [1:0]            job_sub;
  logic [STAMP_BITS-1:0] job_stamp_base;
  logic                  tail_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_active <= 1'b0;
      timer        <= 7'd0;
      run_feeder   <= 1'b0;
    end else if (launch) begin
      timer_active <= 1'b1;
      timer        <= 7'd0;
      run_feeder   <= prepare_feeder;
    end else if (timer_active) begin
      timer <= timer + 7'd1;
      if (timer == LAST_TAP) begin
        timer_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      job_ref        <= head_ref;
      job_sub        <= head_sub;
      job_stamp_base <= head_stamp_base;
    end
  end

  // read one tap word every 16 cycles and take one sample per cycle
  assign tap_read  = timer_active && (timer[3:0] == 4'd0);
  assign tap_word  = {job_ref, timer[6:4]};
  assign tail_take = timer_active && (timer != 7'd0);

  assign take_0 = (tail_take && !run_feeder) || (preload_take && !prepare_feeder);
  assign take_1 = (tail_take && run_feeder) || (preload_take && prepare_feeder);
  assign tail_0 = tail_take && !run_feeder;
  assign tail_1 = tail_take && run_feeder;

  // step the lanes
  // The window holds job cycle 0 five cycles after the launch, when the first tail sample arrives behind it.
  logic                  window_active;
  logic [6:0]            window_count;
  logic [4:0]            window_ref;
  logic [1:0]            window_sub;
  logic [STAMP_BITS-1:0] window_stamp_base;
  logic                  window_start;
  logic                  window_end;

  assign window_start = timer_active && (timer == 7'd3);
  assign window_end   = window_active && (window_count == LAST_TAP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_count  <= 7'd0;
      load_early    <= 1'b0;
      shift_early   <= 1'b0;
      first_early   <= 1'b0;
      last_early    <= 1'b0;
    end else begin
      load_early  <= timer_active && (timer == 7'd2);
      first_early <= window_start;
      last_early  <= window_active && (window_count == LAST_TAP - 7'd1);
      if (window_start) begin
        window_active <= 1'b1;
        window_count  <= 7'd0;
      end else if (window_active) begin
        window_count <= window_count + 7'd1;
        if (window_end) begin
          window_active <= 1'b0;
        end
      end
      if (window_start) begin
        shift_early <= 1'b1;
      end else if (window_active && (window_count == LAST_TAP - 7'd1)) begin
        shift_early <= 1'b0;
      end
    end
  end

  assign tap_advance = load_early || shift_early;

  always_ff @(posedge clk) begin
    if (window_start) begin
      window_ref        <= job_ref;
      window_sub        <= job_sub;
      window_stamp_base <= job_stamp_base;
    end
  end

  // drain the results to the post-processor
  logic       draining;
  logic [4:0] drain_count;
  logic       drain_wait;
  logic       drain_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait  <= 1'b0;
      drain_start <= 1'b0;
      draining    <= 1'b0;
      drain_count <= 5'd0;
    end else begin
      drain_wait  <= last_early;
      drain_start <= drain_wait;
      if (drain_start) begin
        draining    <= 1'b1;
        drain_count <= 5'd0;
      end else if (draining) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'(LANES - 1)) begin
          draining <= 1'b0;
        end
      end
    end
  end

  assign scan_early      = draining;
  assign scan_last_early = draining && (drain_count == 5'(LANES - 1));
  assign drain_early     = draining && (drain_count != 5'(LANES - 1));

  always_ff @(posedge clk) begin
    if (window_end) begin
      post_ref        <= window_ref;
      post_sub        <= window_sub;
      post_stamp_base <= window_stamp_base;
    end
  end

endmodule

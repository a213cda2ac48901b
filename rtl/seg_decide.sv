// Event holding registers and queue
module seg_decide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        stf_events,
  input  logic        sync_events,
  input  logic        pulse_events,

  input  logic        stf_valid,
  input  logic [1:0]  stf_sub,
  input  logic [31:0] stf_ts,
  input  logic [23:0] stf_metric,

  input  logic        peak_valid,
  input  logic [1:0]  peak_sub,
  input  logic [4:0]  peak_ref,
  input  logic [4:0]  peak_lane,
  input  logic [31:0] peak_ts,
  input  logic [13:0] peak_mag,

  input  logic        pulse_valid,
  input  logic [1:0]  pulse_sub,
  input  logic [31:0] pulse_start,
  input  logic [15:0] pulse_width,
  input  logic [7:0]  pulse_peak,

  input  logic        evt_ready,
  output logic        evt_send,
  output logic [63:0] evt_word,

  output logic [2:0]  drops
);

  localparam int QUEUE_DEPTH = 16;

  localparam logic [3:0] TYPE_STF   = 4'd1;
  localparam logic [3:0] TYPE_SYNC  = 4'd2;
  localparam logic [3:0] TYPE_PULSE = 4'd3;

  // Sources are indexed 0 STF, 1 SYNC and 2 PULSE. A holding word is the
  // subchannel and the 56-bit payload.
  logic [2:0]  detected;
  logic [57:0] detection [3];

  assign detected[0]  = stf_valid && stf_events;
  assign detected[1]  = peak_valid && sync_events;
  assign detected[2]  = pulse_valid && pulse_events;
  assign detection[0] = {stf_sub, stf_ts, stf_metric};
  assign detection[1] = {peak_sub, peak_ts, peak_ref, peak_lane, peak_mag};
  assign detection[2] = {pulse_sub, pulse_start, pulse_width, pulse_peak};

  // pick one holding register to move, PULSE first
  logic [2:0]  full;
  logic [2:0]  moved;
  logic [57:0] held [3];
  logic [61:0] moving_word;
  logic        queue_full;
  logic        queue_empty;
  logic [61:0] queue_head;
  logic [4:0]  queue_count;

  always_comb begin
    moved       = 3'b000;
    moving_word = {TYPE_STF, held[0]};
    if (full[2]) begin
      moved[2]    = 1'b1;
      moving_word = {TYPE_PULSE, held[2]};
    end else if (full[1]) begin
      moved[1]    = 1'b1;
      moving_word = {TYPE_SYNC, held[1]};
    end else if (full[0]) begin
      moved[0] = 1'b1;
    end
  end

  // load the holding registers
  // A register takes a new detection in the cycle its word moves on.
  logic [2:0] lost;

  assign lost = detected & full & ~moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= (full & ~moved) | detected;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_hold
    logic        hold_clk;
    logic [57:0] stored;

    cxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (detected[k] && !lost[k]),
      .test_enable (test_mode),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      stored <= detection[k];
    end

    assign held[k] = stored;
  end

  // queue the moving word
  logic moving;

  assign moving = |moved;

  seg_queue #(
    .WIDTH (62),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (moving && !queue_full),
    .push_data (moving_word),
    .pop       (evt_send),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // count what is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= 3'(lost[0]) + 3'(lost[1]) + 3'(lost[2]) + 3'(moving && queue_full);
    end
  end

  // send toward the port
  // The segment field stays 0 in the partition.
  assign evt_send = evt_ready && !queue_empty;
  assign evt_word = {queue_head[61:58], 2'b00, queue_head[57:0]};

  logic unused;

  assign unused = ^queue_count;

endmodule

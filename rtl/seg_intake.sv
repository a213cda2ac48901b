// Sample intake, envelope and decimator
module seg_intake
  import cxd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic [1:0]  smp_sub,
  input  logic [31:0] ts_count,
  output logic        smp_room,

  input  logic        enable,
  input  logic [2:0]  env_shift,
  input  logic [2:0]  dec_shift,

  output logic        sample_valid,
  output logic [1:0]  sample_sub,
  output logic [7:0]  sample_i,
  output logic [7:0]  sample_q,
  output logic [31:0] sample_ts,
  output logic [23:0] sample_env,

  output logic        dec_valid,
  output logic [1:0]  dec_sub,
  output logic [7:0]  dec_i,
  output logic [7:0]  dec_q,
  output logic [31:0] dec_ts,

  output logic        sample_taken,
  output logic        tag_error
);

  localparam int QUEUE_DEPTH = 8;

  // one raw sample of the segment per quarter sample period
  localparam int PACE = SAMPLE_PERIOD / 4;

  // queue the samples
  logic        queue_push;
  logic        queue_pop;
  logic [25:0] queue_head;
  logic        queue_empty;
  logic        queue_full;
  logic [3:0]  queue_count;

  assign queue_push = smp_valid && !queue_full;

  seg_queue #(
    .WIDTH (26),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (queue_push),
    .push_data ({smp_sub, smp_data}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // keep room for the four words in flight
  assign smp_room = (queue_count + 4'(queue_push) - 4'(queue_pop)) <= 4'(QUEUE_DEPTH - 4);

  // pace the samples
  logic [3:0] pace;

  assign queue_pop = !queue_empty && (pace == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= '0;
    end else if (queue_pop) begin
      pace <= 4'(PACE - 1);
    end else if (pace != 4'd0) begin
      pace <= pace - 1'b1;
    end
  end

  // check the tag against the expected order
  // A disabled intake drops samples at the queue output, before the tag check
  // and the sample count.
  logic [1:0] expected_sub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_sub <= '0;
      tag_error    <= 1'b0;
      sample_taken <= 1'b0;
    end else begin
      if (queue_pop && enable) begin
        expected_sub <= queue_head[25:24] + 1'b1;
      end
      tag_error    <= queue_pop && enable && (queue_head[25:24] != expected_sub);
      sample_taken <= queue_pop && enable;
    end
  end

  // take the sample and stamp it
  // The take registers hold for 12 cycles at least, so later stages read the
  // tag, timestamp and raw value from them.
  logic               take_valid;
  logic [1:0]         take_sub;
  logic signed [11:0] take_i;
  logic signed [11:0] take_q;
  logic [31:0]        take_ts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= queue_pop && enable;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      take_sub <= queue_head[25:24];
      take_i   <= queue_head[23:12];
      take_q   <= queue_head[11:0];
      take_ts  <= ts_count;
    end
  end

  // track the envelope steps
  logic [6:1] env_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      env_step <= '0;
    end else begin
      env_step <= {env_step[5:1], take_valid};
    end
  end

  // form magnitudes
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;

  always_ff @(posedge clk) begin
    if (take_valid) begin
      magnitude_i <= take_i[11] ? 12'(-take_i) : 12'(take_i);
      magnitude_q <= take_q[11] ? 12'(-take_q) : 12'(take_q);
    end
  end

  // square the halves
  logic [11:0] high_high_i;
  logic [11:0] high_low_i;
  logic [11:0] low_low_i;
  logic [11:0] high_high_q;
  logic [11:0] high_low_q;
  logic [11:0] low_low_q;

  always_ff @(posedge clk) begin
    if (env_step[1]) begin
      high_high_i <= magnitude_i[11:6] * magnitude_i[11:6];
      high_low_i  <= magnitude_i[11:6] * magnitude_i[5:0];
      low_low_i   <= magnitude_i[5:0] * magnitude_i[5:0];
      high_high_q <= magnitude_q[11:6] * magnitude_q[11:6];
      high_low_q  <= magnitude_q[11:6] * magnitude_q[5:0];
      low_low_q   <= magnitude_q[5:0] * magnitude_q[5:0];
    end
  end

  // join the squares
  // The outer terms do not overlap, so each square is one add.
  logic [23:0] square_i;
  logic [23:0] square_q;

  always_ff @(posedge clk) begin
    if (env_step[2]) begin
      square_i <= {high_high_i, low_low_i} + {5'd0, high_low_i, 7'd0};
      square_q <= {high_high_q, low_low_q} + {5'd0, high_low_q, 7'd0};
    end
  end

  // add the power
  logic [23:0] power;

  always_ff @(posedge clk) begin
    if (env_step[3]) begin
      power <= square_i + square_q;
    end
  end

  // subtract the envelope
  logic [23:0]        envelope [4];
  logic signed [24:0] difference;

  always_ff @(posedge clk) begin
    if (env_step[4]) begin
      difference <= $signed({1'b0, power}) - $signed({1'b0, envelope[take_sub]});
    end
  end

  // shift the difference
  logic [23:0] step;

  always_ff @(posedge clk) begin
    if (env_step[5]) begin
      step <= 24'(difference >>> env_shift);
    end
  end

  // update the envelope
  // The envelope is read two cycles before it is written, which is safe
  // because samples are at least 12 cycles apart.
  logic [23:0] envelope_next;

  assign envelope_next = envelope[take_sub] + step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        envelope[s] <= '0;
      end
      sample_valid <= 1'b0;
    end else begin
      if (env_step[6]) begin
        envelope[take_sub] <= envelope_next;
      end
      sample_valid <= env_step[6];
    end
  end

  always_ff @(posedge clk) begin
    if (env_step[6]) begin
      sample_env <= envelope_next;
    end
  end

  assign sample_sub = take_sub;
  assign sample_ts  = take_ts;
  assign sample_i   = take_i[11:4];
  assign sample_q   = take_q[11:4];

  // sum groups of four
  logic [1:0]         group_phase [4];
  logic signed [13:0] sum_i [4];
  logic signed [13:0] sum_q [4];
  logic signed [13:0] total_i;
  logic signed [13:0] total_q;
  logic               group_done;
  logic signed [13:0] group_i;
  logic signed [13:0] group_q;

  assign total_i = sum_i[take_sub] + 14'(take_i);
  assign total_q = sum_q[take_sub] + 14'(take_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        group_phase[s] <= '0;
        sum_i[s]       <= '0;
        sum_q[s]       <= '0;
      end
      group_done <= 1'b0;
    end else begin
      if (take_valid) begin
        group_phase[take_sub] <= group_phase[take_sub] + 1'b1;
        if (group_phase[take_sub] == 2'd3) begin
          sum_i[take_sub] <= '0;
          sum_q[take_sub] <= '0;
        end else begin
          sum_i[take_sub] <= total_i;
          sum_q[take_sub] <= total_q;
        end
      end
      group_done <= take_valid && (group_phase[take_sub] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid && (group_phase[take_sub] == 2'd3)) begin
      group_i <= total_i;
      group_q <= total_q;
    end
  end

  // add the rounding constant
  logic               rounded_valid;
  logic signed [14:0] rounded_i;
  logic signed [14:0] rounded_q;
  logic [14:0]        half;

  assign half = (dec_shift == 3'd0) ? 15'd0 : (15'd1 << (dec_shift - 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= group_done;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      rounded_i <= 15'(group_i) + $signed(half);
      rounded_q <= 15'(group_q) + $signed(half);
    end
  end

  // shift and saturate
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;

  assign scaled_i = rounded_i >>> dec_shift;
  assign scaled_q = rounded_q >>> dec_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= rounded_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      dec_i <= saturate(scaled_i);
      dec_q <= saturate(scaled_q);
    end
  end

  assign dec_sub = take_sub;
  assign dec_ts  = take_ts;

  function automatic logic [7:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd127) begin
      return 8'h7F;
    end else if (value < -15'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule

// Short-training detector
module seg_stf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [3:0]  threshold,
  input  logic [7:0]  hold,

  input  logic        sample_valid,
  input  logic [1:0]  sample_sub,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [31:0] sample_ts,
  input  logic [23:0] sample_env,

  output logic        stf_valid,
  output logic [1:0]  stf_sub,
  output logic [31:0] stf_ts,
  output logic [23:0] stf_metric
);

  // A cleared enable restarts every subchannel as after a reset.
  logic clear;

  assign clear = !rst_n || !enable;

  // latch the sample
  logic [1:0]  in_sub;
  logic [15:0] in_u;
  logic [31:0] in_ts;
  logic [23:0] in_env;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      in_sub <= sample_sub;
      in_u   <= {sample_i, sample_q};
      in_ts  <= sample_ts;
      in_env <= sample_env;
    end
  end

  // step through the history access
  // The sequence always takes 8 cycles, so the arithmetic starts at a fixed
  // offset and two samples never meet in it.
  logic [7:0] step;

  always_ff @(posedge clk) begin
    if (clear) begin
      step <= '0;
    end else begin
      step <= {step[6:0], sample_valid};
    end
  end

  // subchannel ring positions and sample counts
  logic [5:0] position [4];
  logic [5:0] warm [4];

  // staging word and its address
  logic        stage_valid;
  logic [5:0]  stage_address;
  logic [63:0] stage_word;

  // decide whether the staging word must move
  logic       moving;
  logic       fetch;
  logic [5:0] base;

  assign moving = !(stage_valid && (stage_address == position[in_sub]));

  always_ff @(posedge clk) begin
    if (step[0]) begin
      fetch <= moving;
      base  <= position[in_sub];
    end
  end

  // drive the history bank
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_read;

  always_ff @(posedge clk) begin
    if (clear) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      if (step[0]) begin
        ram_enable <= stage_valid && moving;
        ram_write  <= 1'b1;
      end
      if (step[1] || step[2] || step[3]) begin
        ram_enable <= fetch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      ram_address <= stage_address;
    end else if (step[1]) begin
      ram_address <= base;
    end else if (step[2]) begin
      ram_address <= base - 6'd24;
    end else if (step[3]) begin
      ram_address <= base - 6'd48;
    end
  end

  cxd_ram_64x256 u_history (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({192'd0, stage_word}),
    .read_data  (ram_read)
  );

  // register the read word
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if ((step[3] || step[4] || step[5]) && fetch) begin
      read_word <= ram_read[63:0];
    end
  end

  // keep the lagged words
  logic [63:0] lag24;
  logic [63:0] lag48;

  always_ff @(posedge clk) begin
    if (step[5] && fetch) begin
      lag24 <= read_word;
    end
    if (step[6] && fetch) begin
      lag48 <= read_word;
    end
  end

  // fill the staging word
  always_ff @(posedge clk) begin
    if (step[4] && fetch) begin
      stage_word <= read_word;
    end else if (step[7]) begin
      // Write the slot through a constant part-select per subchannel. Synthesis
      // turns a part-select placed by in_sub into a select of in_u at a negative
      // offset, which the simulator reads as offset 0.
      for (int s = 0; s < 4; s++) begin
        if (in_sub == 2'(s)) begin
          stage_word[16*s +: 16] <= in_u;
        end
      end
    end
  end

  // pick the lagged samples
  // History before the first sample of a subchannel counts as 0.
  logic [15:0] lagged_v;
  logic [15:0] lagged_w;

  assign lagged_v = (warm[in_sub] >= 6'd24) ? lag24[16*in_sub +: 16] : 16'd0;
  assign lagged_w = (warm[in_sub] >= 6'd48) ? lag48[16*in_sub +: 16] : 16'd0;

  // advance the subchannel
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid   <= 1'b0;
      stage_address <= '0;
      for (int s = 0; s < 4; s++) begin
        position[s] <= '0;
        warm[s]     <= '0;
      end
    end else if (step[7]) begin
      stage_valid      <= 1'b1;
      stage_address    <= base;
      position[in_sub] <= base + 1'b1;
      if (warm[in_sub] != 6'd48) begin
        warm[in_sub] <= warm[in_sub] + 1'b1;
      end
    end
  end

  // track the arithmetic steps
  // Step 8 multiplies u by v and step 9 multiplies v by w on the same four
  // multipliers.
  logic [15:8] beat;

  always_ff @(posedge clk) begin
    if (clear) begin
      beat <= '0;
    end else begin
      beat <= {beat[14:8], step[7]};
    end
  end

  // hold the sample context
  logic [1:0]  context_sub;
  logic [31:0] context_ts;
  logic [15:0] held_v;
  logic [15:0] held_w;

  always_ff @(posedge clk) begin
    if (step[7]) begin
      context_sub <= in_sub;
      context_ts  <= in_ts;
      held_v      <= lagged_v;
      held_w      <= lagged_w;
    end
  end

  // load the multiplier operands
  logic signed [7:0] operand_a_i;
  logic signed [7:0] operand_a_q;
  logic signed [7:0] operand_b_i;
  logic signed [7:0] operand_b_q;

  always_ff @(posedge clk) begin
    if (step[7]) begin
      {operand_a_i, operand_a_q} <= in_u;
      {operand_b_i, operand_b_q} <= lagged_v;
    end else if (beat[8]) begin
      {operand_a_i, operand_a_q} <= held_v;
      {operand_b_i, operand_b_q} <= held_w;
    end
  end

  // multiply the parts
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  always_ff @(posedge clk) begin
    if (beat[8] || beat[9]) begin
      product_ii <= operand_a_i * operand_b_i;
      product_qq <= operand_a_q * operand_b_q;
      product_qi <= operand_a_q * operand_b_i;
      product_iq <= operand_a_i * operand_b_q;
    end
  end

  // form a times conj(b)
  // The real part reaches 32768 for two samples of -128 - j128, so it takes 17 bits.
  logic signed [16:0] part_re;
  logic signed [16:0] part_im;

  always_ff @(posedge clk) begin
    if (beat[9] || beat[10]) begin
      part_re <= 17'(product_ii) + 17'(product_qq);
      part_im <= 17'(product_qi) - 17'(product_iq);
    end
  end

  // add the new product and remove the old one
  logic signed [20:0] sum_re [4];
  logic signed [20:0] sum_im [4];
  logic signed [20:0] window_re;
  logic signed [20:0] window_im;
  logic signed [20:0] removed_re;
  logic signed [20:0] removed_im;

  assign removed_re = window_re - 21'(part_re);
  assign removed_im = window_im - 21'(part_im);

  always_ff @(posedge clk) begin
    if (beat[10]) begin
      window_re <= sum_re[context_sub] + 21'(part_re);
      window_im <= sum_im[context_sub] + 21'(part_im);
    end else if (beat[11]) begin
      window_re <= removed_re;
      window_im <= removed_im;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int s = 0; s < 4; s++) begin
        sum_re[s] <= '0;
        sum_im[s] <= '0;
      end
    end else if (beat[11]) begin
      sum_re[context_sub] <= removed_re;
      sum_im[context_sub] <= removed_im;
    end
  end

  // take magnitudes
  logic [20:0] magnitude_re;
  logic [20:0] magnitude_im;

  always_ff @(posedge clk) begin
    if (beat[12]) begin
      magnitude_re <= window_re[20] ? 21'(-window_re) : 21'(window_re);
      magnitude_im <= window_im[20] ? 21'(-window_im) : 21'(window_im);
    end
  end

  // add the metric
  logic [20:0] metric;

  always_ff @(posedge clk) begin
    if (beat[13]) begin
      metric <= magnitude_re + magnitude_im;
    end
  end

  // scale the envelope by the threshold
  // THR * 24 * env is built as two 2-bit products, their sum, then times 24.
  logic [25:0] scale_low;
  logic [25:0] scale_high;
  logic [27:0] scale_sum;
  logic [32:0] limit;

  always_ff @(posedge clk) begin
    if (step[7]) begin
      scale_low  <= 26'(in_env) * 26'(threshold[1:0]);
      scale_high <= 26'(in_env) * 26'(threshold[3:2]);
    end
    if (beat[8]) begin
      scale_sum <= 28'(scale_low) + {scale_high, 2'b00};
    end
    if (beat[9]) begin
      limit <= {1'b0, scale_sum, 4'd0} + {2'b00, scale_sum, 3'd0};
    end
  end

  // compare M * 4096 with the limit
  logic pass;

  always_ff @(posedge clk) begin
    if (beat[14]) begin
      pass <= (metric > limit[32:12]) || ((metric == limit[32:12]) && (limit[11:0] == 12'd0));
    end
  end

  // count consecutive passes
  logic [7:0] run [4];
  logic [7:0] run_next;
  logic [7:0] hold_target;

  assign run_next    = run[context_sub] + 1'b1;
  assign hold_target = (hold == 8'd0) ? 8'd1 : hold;

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int s = 0; s < 4; s++) begin
        run[s] <= '0;
      end
      stf_valid <= 1'b0;
    end else begin
      if (beat[15]) begin
        if (!pass) begin
          run[context_sub] <= '0;
        end else if (run[context_sub] != 8'hFF) begin
          run[context_sub] <= run_next;
        end
      end
      stf_valid <= beat[15] && pass && (run_next == hold_target);
    end
  end

  // M stays below 2^21, so it needs no saturation to 24 bits.
  assign stf_sub    = context_sub;
  assign stf_ts     = context_ts;
  assign stf_metric = {3'd0, metric};

  // A history word holds one sample of each subchannel, so only its low
  // quarter is used.
  logic unused;

  assign unused = ^ram_read[255:64];

endmodule

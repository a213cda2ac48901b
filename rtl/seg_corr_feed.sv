// Correlator sample feeder
module seg_corr_feed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         start,
  input  logic [1:0]   start_sub,
  input  logic [7:0]   start_addr,
  output logic         can_take,
  input  logic         take,
  input  logic         take_tail,

  output logic         request,
  output logic [5:0]   request_word,
  input  logic         grant,
  input  logic         fill,
  input  logic [255:0] fill_word,

  output logic         out_valid,
  output logic         out_tail,
  output logic [15:0]  out_sample,
  output logic [15:0]  out_power
);

  // word buffer state
  logic [255:0] current;
  logic [255:0] next;
  logic         current_valid;
  logic         next_valid;
  logic [3:0]   index;
  logic [1:0]   sub;
  logic [3:0]   fetch;
  logic         outstanding;
  logic         discard;
  logic         wrap;
  logic         accept;

  assign wrap   = take && (index == 4'd15);
  assign accept = fill && !discard;

  assign can_take     = current_valid && ((index != 4'd15) || next_valid);
  assign request      = !(current_valid && next_valid) && !outstanding;
  assign request_word = {sub, fetch};

  // track the read in flight
  // A start drops the word of a read still in flight, because it belongs to the previous stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      discard     <= 1'b0;
    end else begin
      outstanding <= (outstanding && !fill) || grant;
      if (start) begin
        discard <= (outstanding && !fill) || grant;
      end else if (fill) begin
        discard <= 1'b0;
      end
    end
  end

  // follow the stream position
  always_ff @(posedge clk) begin
    if (start) begin
      sub   <= start_sub;
      fetch <= start_addr[7:4];
      index <= start_addr[3:0];
    end else begin
      if (grant) begin
        fetch <= fetch + 4'd1;
      end
      if (take) begin
        index <= index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      if (accept && !current_valid) begin
        current_valid <= 1'b1;
      end
      if (accept && current_valid) begin
        next_valid <= 1'b1;
      end else if (wrap) begin
        next_valid <= 1'b0;
      end
    end
  end

  // load the word registers
  logic current_clk;
  logic next_clk;

  cxd_clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((accept && !current_valid) || wrap),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  cxd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (accept && current_valid),
    .test_enable (test_mode),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge current_clk) begin
    if (current_valid) begin
      current <= next;
    end else begin
      current <= fill_word;
    end
  end

  always_ff @(posedge next_clk) begin
    next <= fill_word;
  end

  // select the sample
  logic        selected_valid;
  logic        selected_tail;
  logic [15:0] selected_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      selected_tail   <= take_tail;
      selected_sample <= current[{index, 4'd0} +: 16];
    end
  end

  // square I and Q
  logic signed [7:0] selected_i;
  logic signed [7:0] selected_q;
  logic              squared_valid;
  logic              squared_tail;
  logic [15:0]       squared_sample;
  logic [14:0]       square_i;
  logic [14:0]       square_q;

  assign selected_i = selected_sample[15:8];
  assign selected_q = selected_sample[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squared_valid <= 1'b0;
    end else begin
      squared_valid <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (selected_valid) begin
      squared_tail   <= selected_tail;
      squared_sample <= selected_sample;
      square_i       <= 15'(16'(selected_i) * 16'(selected_i));
      square_q       <= 15'(16'(selected_q) * 16'(selected_q));
    end
  end

  // add the squares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= squared_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (squared_valid) begin
      out_tail   <= squared_tail;
      out_sample <= squared_sample;
      out_power  <= 16'(square_i) + 16'(square_q);
    end
  end

endmodule

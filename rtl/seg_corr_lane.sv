// Correlator lane
module seg_corr_lane (
  input  logic               clk,
  input  logic               test_mode,

  input  logic               load_early,
  input  logic               shift_early,
  input  logic               first_early,
  input  logic               last_early,
  input  logic               drain_early,
  input  logic [7:0]         tap_in,

  input  logic               shadow_shift,
  input  logic [15:0]        shadow_sample_in,
  input  logic [15:0]        shadow_power_in,
  output logic [15:0]        shadow_sample,
  output logic [15:0]        shadow_power,

  input  logic [15:0]        window_sample_in,
  input  logic [15:0]        window_power_in,
  output logic [15:0]        window_sample,
  output logic [15:0]        window_power,

  input  logic signed [19:0] chain_real_in,
  input  logic signed [19:0] chain_imag_in,
  input  logic [22:0]        chain_power_in,
  output logic signed [19:0] result_real,
  output logic signed [19:0] result_imag,
  output logic [22:0]        result_power
);

  // register the broadcast controls
  logic load;
  logic shift;
  logic first;
  logic last;
  logic drain;
  logic valid;

  always_ff @(posedge clk) begin
    load  <= load_early;
    shift <= shift_early;
    first <= first_early;
    last  <= last_early;
    drain <= drain_early;
  end

  assign valid = shift || last;

  // register the tap
  logic [7:0] tap;

  always_ff @(posedge clk) begin
    if (load || shift) begin
      tap <= tap_in;
    end
  end

  // shift the shadow window
  logic shadow_clk;

  cxd_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_shift),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_sample <= shadow_sample_in;
    shadow_power  <= shadow_power_in;
  end

  // load or advance the window
  always_ff @(posedge clk) begin
    if (load) begin
      window_sample <= shadow_sample;
      window_power  <= shadow_power;
    end else if (shift) begin
      window_sample <= window_sample_in;
      window_power  <= window_power_in;
    end
  end

  // multiply by the conjugate tap
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [3:0]  tap_i;
  logic signed [3:0]  tap_q;
  logic signed [11:0] product_ii;
  logic signed [11:0] product_qq;
  logic signed [11:0] product_qi;
  logic signed [11:0] product_iq;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  assign sample_i = window_sample[15:8];
  assign sample_q = window_sample[7:0];
  assign tap_i    = tap[7:4];
  assign tap_q    = tap[3:0];

  always_ff @(posedge clk) begin
    product_valid <= valid;
    product_first <= first;
    product_last  <= last;
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      product_ii <= 12'(sample_i) * 12'(tap_i);
      product_qq <= 12'(sample_q) * 12'(tap_q);
      product_qi <= 12'(sample_q) * 12'(tap_i);
      product_iq <= 12'(sample_i) * 12'(tap_q);
    end
  end

  // accumulate the products
  logic               accumulate_clk;
  logic signed [19:0] accumulated_real;
  logic signed [19:0] accumulated_imag;

  cxd_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulated_real <= (product_first ? 20'sd0 : accumulated_real) + 20'(product_ii) + 20'(product_qq);
    accumulated_imag <= (product_first ? 20'sd0 : accumulated_imag) + 20'(product_qi) - 20'(product_iq);
  end

  // accumulate the window power
  logic        power_clk;
  logic [22:0] accumulated_power;

  cxd_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_mode),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    accumulated_power <= (first ? 23'd0 : accumulated_power) + 23'(window_power);
  end

  // hold the results and pass them towards lane 0
  // The results load from the accumulators one cycle after the last sum, to keep the adders short.
  logic result_last;
  logic result_clk;
  logic power_result_clk;

  always_ff @(posedge clk) begin
    result_last <= product_last;
  end

  cxd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_last || drain),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  cxd_clock_gate u_power_result_gate (
    .clk         (clk),
    .enable      (product_last || drain),
    .test_enable (test_mode),
    .gated_clk   (power_result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_last) begin
      result_real <= accumulated_real;
      result_imag <= accumulated_imag;
    end else begin
      result_real <= chain_real_in;
      result_imag <= chain_imag_in;
    end
  end

  always_ff @(posedge power_result_clk) begin
    if (product_last) begin
      result_power <= accumulated_power;
    end else begin
      result_power <= chain_power_in;
    end
  end

endmodule

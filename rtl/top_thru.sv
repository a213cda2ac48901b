// Soft-bit pass-through
module top_thru (
  input  logic         thru_clk,
  input  logic         thru_rst_n,
  input  logic         test_mode,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [15:0]  out_ctrl
);

  logic         reset_n;
  logic [255:0] stage_a_data;
  logic [15:0]  stage_a_ctrl;

  cxd_reset_sync u_thru_reset (
    .clk       (thru_clk),
    .rst_n_in  (thru_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // stage A at the west edge
  always_ff @(posedge thru_clk) begin
    stage_a_data <= in_data;
  end

  always_ff @(posedge thru_clk) begin
    if (!reset_n) begin
      stage_a_ctrl <= '0;
    end else begin
      stage_a_ctrl <= in_ctrl;
    end
  end

  // stage B at the east edge
  always_ff @(posedge thru_clk) begin
    out_data <= stage_a_data;
  end

  always_ff @(posedge thru_clk) begin
    if (!reset_n) begin
      out_ctrl <= '0;
    end else begin
      out_ctrl <= stage_a_ctrl;
    end
  end

endmodule

// Configuration register
module seg_setting #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic setting_clk;

  // open the gate for a write or a reset
  cxd_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      value <= RESET;
    end else begin
      value <= data;
    end
  end

endmodule

// Saturating event counter
module top_counter #(
  parameter int STEP = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [STEP-1:0] amount,
  output logic [31:0]     value
);

  logic [32:0] sum;

  // add with a carry out for saturation
  assign sum = {1'b0, value} + {{(33 - STEP){1'b0}}, amount};

  // apply a clearing write first, then the count of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {{(32 - STEP){1'b0}}, amount};
    end else if (sum[32]) begin
      value <= '1;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule

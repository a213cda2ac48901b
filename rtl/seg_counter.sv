// Saturating event counter
module seg_counter #(
  parameter int STEP = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [STEP-1:0] increment,
  output logic [31:0]     value
);

  logic [32:0] sum;

  // add and saturate
  // A clear in the same cycle as an event leaves the count of that cycle.
  assign sum = (clear ? 33'd0 : {1'b0, value}) + 33'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (sum[32]) begin
      value <= '1;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule

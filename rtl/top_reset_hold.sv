// Port hold after reset
module top_reset_hold (
  input  logic clk,
  input  logic rst_n,
  output logic open
);

  logic [2:0] count;

  // count eight cycles after the synchronizer releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      open  <= 1'b0;
    end else if (!open) begin
      count <= count + 3'd1;
      open  <= (count == 3'd7);
    end
  end

endmodule

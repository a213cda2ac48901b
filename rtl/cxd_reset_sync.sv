// Reset synchronizer
module cxd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [2:0] stage;

  // sample the reset as data, so that assertion and release both arrive on a clock edge
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  // hand the reset port to the logic in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage[2];

endmodule

// Cellular sync correlator
module seg_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        dec_valid,
  input  logic [1:0]  dec_sub,
  input  logic [7:0]  dec_i,
  input  logic [7:0]  dec_q,
  input  logic [31:0] dec_ts,
  input  logic        enable,
  input  logic [31:0] ref_enable,
  input  logic [15:0] threshold,
  input  logic        ref_req,
  input  logic        ref_write,
  input  logic [7:0]  ref_word,
  input  logic [1:0]  ref_lane,
  input  logic [31:0] ref_wdata,
  output logic        ref_ack,
  output logic [31:0] ref_rdata,
  output logic        peak_valid,
  output logic [1:0]  peak_sub,
  output logic [4:0]  peak_ref,
  output logic [4:0]  peak_lane,
  output logic [31:0] peak_ts,
  output logic [13:0] peak_mag,
  output logic        job_done,
  output logic        overrun,
  output logic [6:0]  rotation
);

  // Acknowledge software accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_ack <= 1'b0;
    end else begin
      ref_ack <= ref_req;
    end
  end

  assign ref_rdata  = '0;
  assign peak_valid = 1'b0;
  assign peak_sub   = '0;
  assign peak_ref   = '0;
  assign peak_lane  = '0;
  assign peak_ts    = '0;
  assign peak_mag   = '0;
  assign job_done   = 1'b0;
  assign overrun    = 1'b0;
  assign rotation   = '0;

  // Inputs not yet used
  logic unused;
  assign unused = ^{test_mode, dec_valid, dec_sub, dec_i, dec_q, dec_ts, enable, ref_enable, threshold, ref_write, ref_word, ref_lane, ref_wdata};

endmodule

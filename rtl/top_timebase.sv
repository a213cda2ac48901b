// Sample period timebase
module top_timebase (
  input  logic             clk,
  input  logic             rst_n,
  output logic [31:0]      ts_count,
  output logic             period_end,
  output logic [3:0][31:0] seg_ts_count
);

  logic [5:0] phase;

  // step the timestamp every 48 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase    <= '0;
      ts_count <= '0;
    end else if (period_end) begin
      phase    <= '0;
      ts_count <= ts_count + 32'd1;
    end else begin
      phase    <= phase + 6'd1;
    end
  end

  assign period_end = (phase == 6'(cxd_pkg::SAMPLE_PERIOD - 1));

  // give each partition its own copy, one cycle behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_ts_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        seg_ts_count[k] <= ts_count;
      end
    end
  end

endmodule

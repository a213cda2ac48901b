// Correlator sample timestamps
module seg_corr_stamps #(
  parameter int STAMP_DEPTH = 36,
  parameter int STAMP_BITS  = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  write,
  input  logic [1:0]            write_sub,
  input  logic [31:0]           write_stamp,

  input  logic                  read,
  input  logic [1:0]            read_sub,
  input  logic [STAMP_BITS-1:0] read_index,
  output logic [31:0]           read_stamp
);

  // advance the write position of each subchannel
  logic [STAMP_BITS-1:0] position [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        position[s] <= '0;
      end
    end else if (write) begin
      if (32'(position[write_sub]) == STAMP_DEPTH - 1) begin
        position[write_sub] <= '0;
      end else begin
        position[write_sub] <= position[write_sub] + 1'b1;
      end
    end
  end

  // store each timestamp in its own gated entry
  logic [31:0] entry [4][STAMP_DEPTH];

  for (genvar s = 0; s < 4; s++) begin : g_sub
    for (genvar e = 0; e < STAMP_DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic [31:0] value;

      cxd_clock_gate u_gate (
        .clk         (clk),
        .enable      (write && (write_sub == 2'(s)) && (32'(position[s]) == e)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= write_stamp;
      end

      assign entry[s][e] = value;
    end
  end

  // read one timestamp
  logic [31:0] selected;

  always_comb begin
    selected = 32'd0;
    for (int e = 0; e < STAMP_DEPTH; e++) begin
      if (32'(read_index) == e) begin
        selected = entry[read_sub][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_stamp <= selected;
    end
  end

endmodule

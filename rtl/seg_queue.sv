// Register queue
module seg_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head,
  output logic                   empty,
  output logic                   full,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [WIDTH-1:0]   entry [DEPTH];

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign full  = (count == (POINTER + 1)'(DEPTH));

  // store each entry behind its own clock gate
  // The entries have no reset, so their gates need no reset term.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    cxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER'(k))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[k] = stored;
  end

  // read the oldest entry
  assign head = entry[read_pointer];

endmodule

// East-edge output register with skid
module top_output_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load;

  // The sender looks only at the skid register, so the port ready reaches no more than these two registers.
  assign in_room = ~skid_valid;
  assign load    = ~out_valid | out_ready;

  // refill the output from the skid first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_valid | in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // catch a word that arrives while the output is held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid takes every word while it is empty, so the port ready reaches only the output register's enable.
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule

// Receiving queue at a partition boundary
module top_boundary_fifo #(
  parameter int WIDTH = 62
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_data,
  output logic             port_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic                  in_valid;
  logic [WIDTH-1:0]      in_data;
  logic                  head_valid;
  logic [WIDTH-1:0]      head_data;
  logic [3:0][WIDTH-1:0] ring;
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;
  logic [2:0]            ring_count;
  logic                  ring_empty;
  logic                  pop_head;
  logic                  pop_bypass;
  logic                  store_in;
  logic                  head_from_ring;
  logic                  head_from_in;
  logic                  ring_push;
  logic                  head_valid_next;
  logic [2:0]            ring_count_next;
  logic [2:0]            stored_next;

  // capture the port in the boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= port_data;
  end

  // offer the head, or the boundary register while the queue is empty
  assign out_valid = head_valid | in_valid;
  assign out_data  = head_valid ? head_data : in_data;

  // steer the words
  assign ring_empty     = (ring_count == 3'd0);
  assign pop_head       = out_pop & head_valid;
  assign pop_bypass     = out_pop & ~head_valid;
  assign store_in       = in_valid & ~pop_bypass;
  assign head_from_ring = pop_head & ~ring_empty;
  assign head_from_in   = store_in & (~head_valid | (pop_head & ring_empty));
  assign ring_push      = store_in & ~head_from_in;

  assign head_valid_next = head_from_ring | head_from_in | (head_valid & ~pop_head);
  assign ring_count_next = ring_count + {2'b0, ring_push} - {2'b0, head_from_ring};

  // hold the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head_data <= ring[read_ptr];
    end else if (head_from_in) begin
      head_data <= in_data;
    end
  end

  // queue the words behind the head
  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      ring_count <= '0;
    end else begin
      write_ptr  <= write_ptr + {1'b0, ring_push};
      read_ptr   <= read_ptr + {1'b0, head_from_ring};
      ring_count <= ring_count_next;
    end
  end

  // Keep ready high only while at least 4 of the 5 places are free, since up to 4 words are in flight.
  assign stored_next = ring_count_next + {2'b0, head_valid_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= (stored_next <= 3'd1);
    end
  end

endmodule

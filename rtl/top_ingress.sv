// Sample ingress, west edge to partitions
module top_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic [3:0]       smp_valid,
  output logic [3:0]       smp_ready,
  input  logic [95:0]      smp_data,
  input  logic [7:0]       smp_sub,
  output logic [3:0]       seg_smp_valid,
  input  logic [3:0]       seg_smp_ready,
  output logic [3:0][23:0] seg_smp_data,
  output logic [3:0][1:0]  seg_smp_sub
);

  // one lane per segment
  for (genvar k = 0; k < 4; k++) begin : g_lane

    logic             port_valid;
    logic [25:0]      port_word;
    logic [3:0][25:0] queue;
    logic [1:0]       write_ptr;
    logic [1:0]       read_ptr;
    logic [2:0]       count;
    logic             seg_ready;
    logic             pop;
    logic [2:0]       bound;

    // capture the port in the west-edge registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= smp_valid[k] & smp_ready[k];
      end
    end

    always_ff @(posedge clk) begin
      port_word <= {smp_sub[2*k +: 2], smp_data[24*k +: 24]};
    end

    // register the partition ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seg_ready <= 1'b0;
      end else begin
        seg_ready <= seg_smp_ready[k];
      end
    end

    assign pop = seg_ready & (count != 3'd0);

    // queue the samples
    always_ff @(posedge clk) begin
      if (port_valid) begin
        queue[write_ptr] <= port_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        write_ptr <= write_ptr + {1'b0, port_valid};
        read_ptr  <= read_ptr + {1'b0, pop};
        count     <= count + {2'b0, port_valid} - {2'b0, pop};
      end
    end

    // send one word per cycle while the registered partition ready is high
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seg_smp_valid[k] <= 1'b0;
      end else begin
        seg_smp_valid[k] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        seg_smp_sub[k]  <= queue[read_ptr][25:24];
        seg_smp_data[k] <= queue[read_ptr][23:0];
      end
    end

    // Keep the port ready only while the queue can take a sample at this edge and one more at the next,
    // counting the port register and a sample that may be transferred at this edge.
    assign bound = count + {2'b0, port_valid} + {2'b0, smp_ready[k]} - {2'b0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        smp_ready[k] <= 1'b0;
      end else begin
        smp_ready[k] <= open & (bound <= 3'd3);
      end
    end

  end

endmodule

// DFS alert queue, east edge
module top_alert_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic        alert_valid,
  input  logic [3:0]  alert_patterns,
  input  logic [15:0] alert_mask,
  input  logic [31:0] alert_start,
  input  logic [7:0]  alert_width,
  output logic [2:0]  dropped,
  output logic        dfs_valid,
  input  logic        dfs_ready,
  output logic [63:0] dfs_data
);

  logic                 slice_valid;
  logic [3:0]           slice_patterns;
  logic [55:0]          slice_base;
  logic [2:0]           arriving;
  logic [3:0][1:0]      order;
  logic [3:0]           count;
  logic [3:0]           space;
  logic [2:0]           accepted;
  logic [7:0][57:0]     ring;
  logic [2:0]           write_ptr;
  logic [2:0]           read_ptr;
  logic [3:0]           ring_count;
  logic                 room;
  logic                 bypass;
  logic                 pop;
  logic [2:0]           to_ring;
  logic                 stage_valid;
  logic [57:0]          stage_word;
  logic                 taken;
  logic [3:0]           count_kept;
  logic [3:0]           count_less;

  // bring the alert register to the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= alert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alert_valid) begin
      slice_patterns <= alert_patterns;
      slice_base     <= {alert_mask, alert_start, alert_width};
    end
  end

  // list the raised patterns, lowest first
  always_comb begin
    arriving = '0;
    order    = '0;
    for (int p = 0; p < 4; p++) begin
      if (slice_valid && slice_patterns[p]) begin
        order[arriving[1:0]] = 2'(p);
        arriving             = arriving + 3'd1;
      end
    end
  end

  // Count every alert held in the ring, the skid and the output register, so the queue holds 8 in all.
  assign space    = 4'd8 - count;
  assign accepted = ({1'b0, arriving} > space) ? space[2:0] : arriving;
  assign dropped  = arriving - accepted;

  assign pop     = open & room & (ring_count != 4'd0);
  assign bypass  = open & room & (ring_count == 4'd0) & (accepted != 3'd0);
  assign to_ring = accepted - {2'b0, bypass};

  // feed the output stage from the ring, or straight from the slice when the ring is empty
  assign stage_valid = pop | bypass;
  assign stage_word  = pop ? ring[read_ptr] : {order[0], slice_base};

  // write the rest into the ring in pattern order
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      logic [2:0] offset;
      logic [1:0] slot;
      offset = 3'(e) - write_ptr;
      slot   = 2'(offset) + {1'b0, bypass};
      if (offset < to_ring) begin
        ring[e] <= {order[slot], slice_base};
      end
    end
  end

  // The port ready only selects between two sums, since it arrives late in the cycle.
  assign taken      = dfs_valid & dfs_ready;
  assign count_kept = count + {1'b0, accepted};
  assign count_less = count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      ring_count <= '0;
      count      <= '0;
    end else begin
      write_ptr  <= write_ptr + to_ring;
      read_ptr   <= read_ptr + {2'b0, pop};
      ring_count <= ring_count + {1'b0, to_ring} - {3'b0, pop};
      count      <= taken ? count_less : count_kept;
    end
  end

  top_output_stage #(
    .WIDTH (64)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid),
    .in_data   ({4'hA, stage_word[57:56], 2'b00, stage_word[55:0]}),
    .in_room   (room),
    .out_valid (dfs_valid),
    .out_ready (dfs_ready),
    .out_data  (dfs_data)
  );

endmodule

// Event arbiter, partitions and merged pulses to the east edge
module top_events (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic [3:0]       seg_evt_valid,
  output logic [3:0]       seg_evt_ready,
  input  logic [3:0][63:0] seg_evt_data,
  input  logic             merged_valid,
  input  logic [63:0]      merged_data,
  output logic             merged_dropped,
  output logic             evt_valid,
  input  logic             evt_ready,
  output logic [63:0]      evt_data
);

  logic [4:0]       source_valid;
  logic [4:0][63:0] source_data;
  logic [4:0]       source_pop;
  logic [3:0][61:0] queue_data;
  logic [3:0][63:0] merged_queue;
  logic [1:0]       merged_write;
  logic [1:0]       merged_read;
  logic [2:0]       merged_count;
  logic             merged_push;
  logic [2:0]       pointer;
  logic [4:0]       grant;
  logic             room;
  logic             send;
  logic [63:0]      send_data;

  // receive each partition's events and insert its segment
  for (genvar k = 0; k < 4; k++) begin : g_receive
    top_boundary_fifo #(
      .WIDTH (62)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .port_valid (seg_evt_valid[k]),
      .port_data  ({seg_evt_data[k][63:60], seg_evt_data[k][57:0]}),
      .port_ready (seg_evt_ready[k]),
      .out_valid  (source_valid[k]),
      .out_data   (queue_data[k]),
      .out_pop    (source_pop[k])
    );

    assign source_data[k] = {queue_data[k][61:58], 2'(k), queue_data[k][57:0]};
  end

  // queue the merged pulse events, dropping one that finds the queue full
  assign merged_push    = merged_valid & (merged_count != 3'd4);
  assign merged_dropped = merged_valid & (merged_count == 3'd4);

  always_ff @(posedge clk) begin
    if (merged_push) begin
      merged_queue[merged_write] <= merged_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_write <= '0;
      merged_read  <= '0;
      merged_count <= '0;
    end else begin
      merged_write <= merged_write + {1'b0, merged_push};
      merged_read  <= merged_read + {1'b0, source_pop[4]};
      merged_count <= merged_count + {2'b0, merged_push} - {2'b0, source_pop[4]};
    end
  end

  assign source_valid[4] = (merged_count != 3'd0);
  assign source_data[4]  = merged_queue[merged_read];

  // pick the first waiting source at or after the pointer
  always_comb begin
    logic       found;
    logic [3:0] sum;
    logic [2:0] index;
    logic [7:0] waiting;
    waiting = {3'b0, source_valid};
    grant   = '0;
    found   = 1'b0;
    for (int i = 0; i < 5; i++) begin
      sum   = {1'b0, pointer} + 4'(i);
      index = (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
      if (!found && waiting[index]) begin
        for (int k = 0; k < 5; k++) begin
          grant[k] = grant[k] | (index == 3'(k));
        end
        found = 1'b1;
      end
    end
  end

  assign send       = open & room & (|grant);
  assign source_pop = send ? grant : 5'b0;

  always_comb begin
    send_data = '0;
    for (int i = 0; i < 5; i++) begin
      send_data = send_data | ({64{grant[i]}} & source_data[i]);
    end
  end

  // move the pointer past the source served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (send) begin
      for (int i = 0; i < 5; i++) begin
        if (grant[i]) begin
          pointer <= (i == 4) ? 3'd0 : 3'(i + 1);
        end
      end
    end
  end

  top_output_stage #(
    .WIDTH (64)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (send),
    .in_data   (send_data),
    .in_room   (room),
    .out_valid (evt_valid),
    .out_ready (evt_ready),
    .out_data  (evt_data)
  );

endmodule

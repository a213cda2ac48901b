// Pulse detector and descriptor queue
module seg_pulse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        enable,
  input  logic [23:0] high,
  input  logic [23:0] low,
  input  logic [15:0] min_width,

  input  logic        sample_valid,
  input  logic [1:0]  sample_sub,
  input  logic [31:0] sample_ts,
  input  logic [23:0] sample_env,

  input  logic        desc_ready,
  output logic        desc_send,
  output logic [63:0] desc_word,
  output logic        desc_drop,

  output logic        pulse_valid,
  output logic [1:0]  pulse_sub,
  output logic [31:0] pulse_start,
  output logic [15:0] pulse_width,
  output logic [7:0]  pulse_peak,

  output logic [7:0]  write_pointer,
  input  logic        history_req,
  input  logic [7:0]  history_entry,
  output logic        history_ack,
  output logic [63:0] history_data
);

  localparam int QUEUE_DEPTH = 8;

  // subchannel state
  logic        active [4];
  logic [31:0] start [4];
  logic [23:0] peak [4];

  // compare the envelope with the thresholds
  logic        compared_valid;
  logic [1:0]  compared_sub;
  logic [31:0] compared_ts;
  logic [23:0] compared_env;
  logic        above_high;
  logic        below_low;
  logic        above_peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
    end else begin
      compared_valid <= sample_valid && enable;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      compared_sub <= sample_sub;
      compared_ts  <= sample_ts;
      compared_env <= sample_env;
      above_high   <= sample_env >= high;
      below_low    <= sample_env < low;
      above_peak   <= sample_env > peak[sample_sub];
    end
  end

  // follow each subchannel
  // A cleared enable drops every pulse in progress without a descriptor.
  logic        ended;
  logic [1:0]  ended_sub;
  logic [31:0] ended_start;
  logic [31:0] ended_span;
  logic [11:0] ended_peak;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      for (int s = 0; s < 4; s++) begin
        active[s] <= 1'b0;
      end
      ended <= 1'b0;
    end else begin
      ended <= compared_valid && active[compared_sub] && below_low;
      if (compared_valid) begin
        if (!active[compared_sub]) begin
          active[compared_sub] <= above_high;
        end else if (below_low) begin
          active[compared_sub] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compared_valid) begin
      if (!active[compared_sub]) begin
        if (above_high) begin
          start[compared_sub] <= compared_ts;
          peak[compared_sub]  <= compared_env;
        end
      end else if (above_peak) begin
        peak[compared_sub] <= compared_env;
      end
    end
  end

  // capture the pulse as it ends
  // The ending sample takes part in the peak.
  always_ff @(posedge clk) begin
    if (compared_valid) begin
      ended_sub   <= compared_sub;
      ended_start <= start[compared_sub];
      ended_span  <= compared_ts - start[compared_sub];
      ended_peak  <= above_peak ? compared_env[23:12] : peak[compared_sub][23:12];
    end
  end

  // saturate the width and check the minimum
  logic [15:0] width;
  logic        long_enough;

  assign width       = (ended_span[31:16] != 16'd0) ? 16'hFFFF : ended_span[15:0];
  assign long_enough = width >= min_width;

  logic        described;
  logic [61:0] described_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      described <= 1'b0;
    end else begin
      described <= ended && long_enough;
    end
  end

  always_ff @(posedge clk) begin
    if (ended) begin
      described_word <= {ended_start, width, ended_peak, ended_sub};
    end
  end

  // queue the descriptor
  logic        queue_empty;
  logic        queue_full;
  logic [61:0] queue_head;
  logic [3:0]  queue_count;

  seg_queue #(
    .WIDTH (62),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (described && !queue_full),
    .push_data (described_word),
    .pop       (desc_send),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_drop <= 1'b0;
    end else begin
      desc_drop <= described && queue_full;
    end
  end

  // send toward the port
  assign desc_send = desc_ready && !queue_empty;
  assign desc_word = {queue_head[61:2], 2'b00, queue_head[1:0]};

  // report the pulse for an event
  assign pulse_valid = described;
  assign pulse_start = described_word[61:30];
  assign pulse_width = described_word[29:14];
  assign pulse_peak  = described_word[13:6];
  assign pulse_sub   = described_word[1:0];

  // arbitrate the history RAM
  // Hardware writes go first. A software read that meets one waits a cycle and
  // then reads the entry as written.
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_read;
  logic        read_waiting;
  logic [7:0]  read_entry;
  logic        read_issued;
  logic        read_returned;
  logic        hardware_write;

  assign hardware_write = ended && long_enough;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting  <= 1'b0;
      ram_enable    <= 1'b0;
      ram_write     <= 1'b0;
      write_pointer <= '0;
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      if (history_req) begin
        read_waiting <= 1'b1;
      end else if (!hardware_write) begin
        read_waiting <= 1'b0;
      end
      ram_enable    <= hardware_write || read_waiting;
      ram_write     <= hardware_write;
      read_issued   <= read_waiting && !hardware_write;
      read_returned <= read_issued;
      if (hardware_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_req) begin
      read_entry <= history_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (hardware_write) begin
      ram_address <= write_pointer;
    end else if (read_waiting) begin
      ram_address <= read_entry;
    end
  end

  cxd_ram_256x64 u_history (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({described_word[61:2], 2'b00, described_word[1:0]}),
    .read_data  (ram_read)
  );

  // return the software read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_ack <= 1'b0;
    end else begin
      history_ack <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      history_data <= ram_read;
    end
  end

  logic unused;

  assign unused = ^queue_count;

endmodule

// Interval search: merged pulse history, histogram and candidates
module top_pri (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             period_end,
  input  logic             search_enable,
  input  logic [3:0]       pri_shift,
  input  logic [4:0]       pri_depth,
  input  logic [11:0]      pri_peak,
  input  logic [31:0]      pri_epoch,
  input  logic             record_valid,
  input  logic [31:0]      record_start,
  input  logic [31:0]      record_end,
  input  logic [15:0]      record_mask,
  input  logic [11:0]      record_peak,
  input  logic [7:0]       record_address,
  input  logic             history_restart,
  output logic [19:0]      epoch,
  output logic [3:0]       candidate_valid,
  output logic [3:0][15:0] candidate_interval,
  output logic [3:0][11:0] candidate_count,
  output logic [4:0]       diff_dropped,
  input  logic             window_req,
  input  logic             window_history,
  input  logic [7:0]       window_index,
  input  logic [1:0]       window_word,
  output logic             window_ack,
  output logic [31:0]      window_data
);

  localparam int WAIT_LIMIT = 32;

  // epoch
  logic [31:0]      period_count;
  logic             epoch_due;
  logic             advance;

  // history RAMs
  logic             times_enable;
  logic             times_write;
  logic [7:0]       times_address;
  logic [63:0]      times_wdata;
  logic [63:0]      times_rdata;
  logic             shape_enable;
  logic             shape_write;
  logic [7:0]       shape_address;
  logic [63:0]      shape_wdata;
  logic [63:0]      shape_rdata;
  logic [63:0]      times_read;
  logic [27:0]      shape_read;
  logic [7:0]       available;

  // start queue
  logic [3:0][31:0] queue_start;
  logic [3:0][7:0]  queue_address;
  logic [3:0][4:0]  queue_remaining;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [2:0]       queue_count;
  logic [4:0]       pairs;
  logic             push;
  logic             drop;
  logic             issue;
  logic             finish;

  // difference pipeline
  logic [3:1]       engine_stage;
  logic [3:1][31:0] engine_start;
  logic             diff_valid;
  logic [16:0]      difference_low;
  logic [15:0]      difference_high;
  logic [15:0]      difference_less;
  logic [31:0]      difference;
  logic [31:0]      shifted;
  logic             bin_push;
  logic [2:0]       in_flight;

  // bin queue
  logic [3:0][7:0]  bin_queue;
  logic [1:0]       bin_head;
  logic [1:0]       bin_tail;
  logic [2:0]       bin_count;

  // histogram
  logic             histogram_enable;
  logic             histogram_write;
  logic [7:0]       histogram_address;
  logic [31:0]      histogram_wdata;
  logic [31:0]      histogram_rdata;
  logic [31:0]      histogram_read;
  logic             clearing;
  logic [7:0]       clear_address;
  logic [3:1]       update_stage;
  logic [3:1][7:0]  update_bin;
  logic [7:0]       last_bin;
  logic             epoch_moved;
  logic             forward;
  logic             update_read;
  logic             clear_write;
  logic [11:0]      base_count;
  logic             base_full;
  logic             check_valid;

  // window reads
  logic             window_pending;
  logic             window_is_history;
  logic [7:0]       window_address;
  logic [1:0]       window_select;
  logic [5:0]       window_wait;
  logic             window_block;
  logic             window_histogram_grant;
  logic             window_history_grant;
  logic [3:1]       window_stage;
  logic [3:1]       window_stage_history;

  // candidate update
  logic [15:0]      interval;
  logic [3:0]       candidate_current;
  logic [3:0]       same;
  logic [3:0]       stale;
  logic [3:0]       smallest;
  logic [3:0]       replace;

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    logic [3:0] result;
    result = '0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        result = 4'b0001 << i;
      end
    end
    return result;
  endfunction

  // advance the epoch every PRI_EPOCH sample periods
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_due <= 1'b0;
    end else begin
      epoch_due <= (pri_epoch != 32'b0) & ((period_count + 32'd1) >= pri_epoch);
    end
  end

  assign advance = period_end & epoch_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count <= '0;
      epoch        <= 20'd1;
    end else if (advance) begin
      period_count <= '0;
      epoch        <= epoch + 20'd1;
    end else if (period_end && pri_epoch != 32'b0) begin
      period_count <= period_count + 32'd1;
    end
  end

  // count the records that may be paired, since the ring restarts when its counter is cleared
  always_ff @(posedge clk) begin
    if (!rst_n || history_restart) begin
      available <= '0;
    end else if (record_valid && available != 8'hFF) begin
      available <= available + 8'd1;
    end
  end

  // queue the start of each closed merged pulse
  assign pairs = (available < {3'b0, pri_depth}) ? available[4:0] : pri_depth;
  assign push  = record_valid & search_enable & (pairs != 5'd0);
  assign drop  = push & (queue_count == 3'd4);

  assign issue  = (queue_count != 3'd0) & ~clearing & ~record_valid & ~window_history_grant
                & (in_flight + bin_count < 3'd4);
  assign finish = issue & (queue_remaining[queue_head] == 5'd1);

  // The oldest start loses the differences it has not issued when a fifth start arrives.
  assign diff_dropped = drop ? queue_remaining[queue_head] - {4'b0, issue} : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + {1'b0, drop | finish};
      queue_tail  <= queue_tail + {1'b0, push};
      queue_count <= queue_count + {2'b0, push} - {2'b0, drop | finish};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      queue_address[queue_head]   <= queue_address[queue_head] - 8'd1;
      queue_remaining[queue_head] <= queue_remaining[queue_head] - 5'd1;
    end
    if (push) begin
      queue_start[queue_tail]     <= record_start;
      queue_address[queue_tail]   <= record_address - 8'd1;
      queue_remaining[queue_tail] <= pairs;
    end
  end

  // schedule the history RAMs: record writes first, then software after a wait, then the search
  always_comb begin
    window_history_grant = window_pending & window_is_history & ~record_valid
                     & (window_block | ~((queue_count != 3'd0) & ~clearing));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      times_enable <= 1'b0;
      times_write  <= 1'b0;
      shape_enable <= 1'b0;
      shape_write  <= 1'b0;
    end else begin
      times_enable <= record_valid | issue | (window_history_grant & ~window_select[1]);
      times_write  <= record_valid;
      shape_enable <= record_valid | (window_history_grant & window_select[1]);
      shape_write  <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      times_address <= record_address;
      shape_address <= record_address;
      times_wdata   <= {record_end, record_start};
      shape_wdata   <= {36'b0, record_peak, record_mask};
    end else if (window_history_grant) begin
      times_address <= window_address;
      shape_address <= window_address;
    end else if (issue) begin
      times_address <= queue_address[queue_head];
    end
  end

  cxd_ram_256x64 u_history_times (
    .clk        (clk),
    .enable     (times_enable),
    .write      (times_write),
    .address    (times_address),
    .write_data (times_wdata),
    .read_data  (times_rdata)
  );

  cxd_ram_256x64 u_history_shape (
    .clk        (clk),
    .enable     (shape_enable),
    .write      (shape_write),
    .address    (shape_address),
    .write_data (shape_wdata),
    .read_data  (shape_rdata)
  );

  // register the history reads
  always_ff @(posedge clk) begin
    times_read <= times_rdata;
    shape_read <= shape_rdata[27:0];
  end

  // form the differences
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_stage <= '0;
      diff_valid   <= 1'b0;
    end else begin
      engine_stage <= {engine_stage[2:1], issue};
      diff_valid   <= engine_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    engine_start[1] <= queue_start[queue_head];
    engine_start[2] <= engine_start[1];
    engine_start[3] <= engine_start[2];
  end

  // Subtract the halves apart and pick the upper one by the lower borrow, to keep the stage short.
  always_ff @(posedge clk) begin
    difference_low  <= {1'b0, engine_start[3][15:0]} - {1'b0, times_read[15:0]};
    difference_high <= engine_start[3][31:16] - times_read[31:16];
    difference_less <= engine_start[3][31:16] - times_read[31:16] - 16'd1;
  end

  assign difference = {difference_low[16] ? difference_less : difference_high, difference_low[15:0]};

  assign in_flight = {2'b0, engine_stage[1]} + {2'b0, engine_stage[2]} + {2'b0, engine_stage[3]}
                   + {2'b0, diff_valid};

  // keep the bins below 256
  assign shifted  = difference >> pri_shift;
  assign bin_push = diff_valid & (shifted[31:8] == 24'b0);

  always_ff @(posedge clk) begin
    if (bin_push) begin
      bin_queue[bin_tail] <= shifted[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_head  <= '0;
      bin_tail  <= '0;
      bin_count <= '0;
    end else begin
      bin_head  <= bin_head + {1'b0, update_read};
      bin_tail  <= bin_tail + {1'b0, bin_push};
      bin_count <= bin_count + {2'b0, bin_push} - {2'b0, update_read};
    end
  end

  // let software in after it has waited the limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending    <= 1'b0;
      window_is_history <= 1'b0;
      window_address    <= '0;
      window_select     <= '0;
      window_wait       <= '0;
    end else if (window_req) begin
      window_pending    <= 1'b1;
      window_is_history <= window_history;
      window_address    <= window_index;
      window_select     <= window_word;
      window_wait       <= '0;
    end else if (window_histogram_grant || window_history_grant) begin
      window_pending    <= 1'b0;
    end else if (window_pending && !window_block) begin
      window_wait       <= window_wait + 6'd1;
    end
  end

  assign window_block = window_pending & (window_wait >= 6'(WAIT_LIMIT));

  // Schedule the histogram RAM. A read may not follow a read of the cycle before, nor take the slot of the
  // write that a read three cycles before needs, so at most one update is pending when the next one reads.
  assign clear_write   = clearing & ~window_block;
  assign window_histogram_grant = window_pending & ~window_is_history & (update_stage == 3'b0)
                       & (window_block | (~clearing & (bin_count == 3'b0)));
  assign update_read       = ~clearing & ~window_block & (bin_count != 3'b0) & ~update_stage[1] & ~update_stage[3];

  // clear every bin after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clear_write) begin
      clearing      <= (clear_address != 8'hFF);
      clear_address <= clear_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      histogram_enable <= 1'b0;
      histogram_write  <= 1'b0;
    end else begin
      histogram_enable <= update_stage[3] | clear_write | window_histogram_grant | update_read;
      histogram_write  <= update_stage[3] | clear_write;
    end
  end

  always_ff @(posedge clk) begin
    if (update_stage[3]) begin
      histogram_address <= update_bin[3];
    end else if (clear_write) begin
      histogram_address <= clear_address;
    end else if (window_histogram_grant) begin
      histogram_address <= window_address;
    end else if (update_read) begin
      histogram_address <= bin_queue[bin_head];
    end
  end

  cxd_ram_256x32 u_histogram (
    .clk        (clk),
    .enable     (histogram_enable),
    .write      (histogram_write),
    .address    (histogram_address),
    .write_data (histogram_wdata),
    .read_data  (histogram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_stage <= '0;
    end else begin
      update_stage <= {update_stage[2:1], update_read};
    end
  end

  always_ff @(posedge clk) begin
    update_bin[1] <= bin_queue[bin_head];
    update_bin[2] <= update_bin[1];
    update_bin[3] <= update_bin[2];
  end

  // register the histogram read
  always_ff @(posedge clk) begin
    histogram_read <= histogram_rdata;
  end

  // Forward the last write when the same bin comes next, unless the epoch has moved since. The flag is
  // registered a cycle early so that only its gate enters the increment loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_moved <= 1'b0;
      forward     <= 1'b0;
      last_bin    <= '0;
    end else begin
      epoch_moved <= advance | (epoch_moved & ~update_stage[3]);
      forward     <= (update_bin[2] == last_bin) & ~epoch_moved & ~advance;
      if (update_stage[3]) begin
        last_bin <= update_bin[3];
      end
    end
  end

  // count in the bin, treating a stale tag as 0
  assign base_count = forward ? histogram_wdata[11:0] : ((histogram_read[31:12] == epoch) ? histogram_read[11:0] : 12'd0);
  assign base_full  = &base_count;

  // The write data register starts at 0, which the clear writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      histogram_wdata <= '0;
    end else if (update_stage[3]) begin
      histogram_wdata <= {epoch, base_full ? base_count : base_count + 12'd1};
    end
  end

  // offer the bin to the candidate table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= update_stage[3];
    end
  end

  assign interval = {8'b0, histogram_address} << pri_shift;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      same[c]     = candidate_valid[c] & (candidate_interval[c] == interval);
      stale[c]    = ~candidate_valid[c] | ~candidate_current[c];
      smallest[c] = 1'b1;
      for (int d = 0; d < 4; d++) begin
        if (d < c) begin
          smallest[c] = smallest[c] & (candidate_count[c] < candidate_count[d]);
        end else if (d > c) begin
          smallest[c] = smallest[c] & (candidate_count[c] <= candidate_count[d]);
        end
      end
    end
    if (!check_valid || histogram_wdata[11:0] < pri_peak) begin
      replace = '0;
    end else if (|same) begin
      replace = lowest(same);
    end else if (|stale) begin
      replace = lowest(stale);
    end else begin
      replace = smallest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid    <= '0;
      candidate_current  <= '0;
      candidate_interval <= '0;
      candidate_count    <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (replace[c]) begin
          candidate_valid[c]    <= 1'b1;
          candidate_current[c]  <= ~advance;
          candidate_interval[c] <= interval;
          candidate_count[c]    <= histogram_wdata[11:0];
        end else if (advance) begin
          candidate_current[c]  <= 1'b0;
        end
      end
    end
  end

  // answer window reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_stage         <= '0;
      window_stage_history <= '0;
      window_ack           <= 1'b0;
    end else begin
      window_stage         <= {window_stage[2:1], window_histogram_grant};
      window_stage_history <= {window_stage_history[2:1], window_history_grant};
      window_ack           <= window_stage[3] | window_stage_history[3];
    end
  end

  always_ff @(posedge clk) begin
    if (window_stage[3]) begin
      window_data <= {histogram_read[31:12], (histogram_read[31:12] == epoch) ? histogram_read[11:0] : 12'd0};
    end else if (window_stage_history[3]) begin
      case (window_select)
        2'd0:    window_data <= times_read[31:0];
        2'd1:    window_data <= times_read[63:32];
        2'd2:    window_data <= {16'b0, shape_read[15:0]};
        default: window_data <= {20'b0, shape_read[27:16]};
      endcase
    end
  end

endmodule

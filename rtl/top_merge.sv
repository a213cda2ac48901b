// Pulse merge across subchannels
module top_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       seg_desc_valid,
  output logic [3:0]       seg_desc_ready,
  input  logic [3:0][63:0] seg_desc_data,
  input  logic [31:0]      ts_count,
  input  logic             merge_enable,
  input  logic             events_enable,
  input  logic [15:0]      merge_gap,
  output logic             desc_taken,
  output logic             fold_valid,
  output logic [31:0]      fold_start,
  output logic [31:0]      fold_end,
  output logic [15:0]      fold_mask,
  output logic [3:0]       fold_target,
  output logic [3:0]       fold_joined,
  output logic [3:0]       fold_closed,
  output logic             record_valid,
  output logic             record_early,
  output logic [31:0]      record_start,
  output logic [31:0]      record_end,
  output logic [15:0]      record_mask,
  output logic [11:0]      record_peak,
  output logic             merged_valid,
  output logic [63:0]      merged_data
);

  // compare relations against the four slots and the descriptor ahead
  typedef struct packed {
    logic adjacent;
    logic start_in;
    logic end_in;
    logic start_less;
    logic start_more;
    logic end_more;
    logic end_less;
    logic peak_more;
    logic peak_less;
  } relation_t;

  logic [3:0]       queue_valid;
  logic [3:0][61:0] queue_data;
  logic [3:0]       grant;
  logic [1:0]       pointer;
  logic [61:0]      chosen;

  logic             arbitrated_valid;
  logic [31:0]      arbitrated_start;
  logic [31:0]      arbitrated_end;
  logic [3:0]       arbitrated_sub;
  logic [11:0]      arbitrated_peak;

  logic             compared_valid;
  logic [31:0]      compared_start;
  logic [31:0]      compared_end;
  logic [3:0]       compared_sub;
  logic [11:0]      compared_peak;
  logic [15:0]      compared_onehot;
  relation_t [4:0]  compared_relation;

  logic [3:0]       slot_valid;
  logic [3:0][31:0] slot_start;
  logic [3:0][31:0] slot_end;
  logic [3:0][15:0] slot_mask;
  logic [3:0][11:0] slot_peak;
  logic [3:0][3:0]  start_less;
  logic [3:0][3:0]  end_more;
  logic [3:0][3:0]  peak_more;

  logic [31:0]      ts_less_gap;
  logic [3:0]       due;

  relation_t [4:0]  relation;
  relation_t [3:0]  current;
  logic [3:0]       match;
  logic [3:0]       gap_pick;
  logic [3:0]       gap_close;
  logic [3:0]       free;
  logic [3:0]       earliest;
  logic [3:0]       need_close;
  logic [3:0]       target;
  logic [3:0]       closing;
  logic [31:0]      new_start;
  logic [31:0]      new_end;
  logic [11:0]      new_peak;
  logic [15:0]      new_mask;
  logic [3:0]       row_start_less;
  logic [3:0]       col_start_less;
  logic [3:0]       row_end_more;
  logic [3:0]       col_end_more;
  logic [3:0]       row_peak_more;
  logic [3:0]       col_peak_more;

  logic [31:0]      width;

  // Timestamps wrap, so order is taken from the sign of the 32-bit difference.
  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 32'sd0;
  endfunction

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

  // receive each partition's descriptors without the segment field
  for (genvar k = 0; k < 4; k++) begin : g_receive
    top_boundary_fifo #(
      .WIDTH (62)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .port_valid (seg_desc_valid[k]),
      .port_data  ({seg_desc_data[k][63:4], seg_desc_data[k][1:0]}),
      .port_ready (seg_desc_ready[k]),
      .out_valid  (queue_valid[k]),
      .out_data   (queue_data[k]),
      .out_pop    (grant[k])
    );
  end

  // take one descriptor per cycle by round robin
  always_comb begin
    logic       found;
    logic [1:0] index;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      index = pointer + 2'(i);
      if (!found && queue_valid[index]) begin
        grant[index] = 1'b1;
        found        = 1'b1;
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int k = 0; k < 4; k++) begin
      chosen = chosen | ({62{grant[k]}} & queue_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (grant[k]) begin
          pointer <= 2'(k + 1);
        end
      end
    end
  end

  assign desc_taken = |grant;

  // register the arbitrated descriptor with its end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbitrated_valid <= 1'b0;
    end else begin
      arbitrated_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    arbitrated_start <= chosen[61:30];
    arbitrated_end   <= chosen[61:30] + {16'b0, chosen[29:14]};
    arbitrated_peak  <= chosen[13:2];
    arbitrated_sub   <= {grant[3] | grant[2], grant[3] | grant[1], chosen[1:0]};
  end

  // compare with the slots and with the descriptor being folded
  always_comb begin
    logic [15:0] onehot;
    logic [15:0] neighbors;
    onehot    = 16'd1 << arbitrated_sub;
    neighbors = (onehot << 1) | (onehot >> 1);
    for (int j = 0; j < 5; j++) begin
      logic [31:0] start;
      logic [31:0] stop;
      logic [11:0] peak;
      start = (j == 4) ? compared_start : slot_start[j];
      stop  = (j == 4) ? compared_end : slot_end[j];
      peak  = (j == 4) ? compared_peak : slot_peak[j];
      if (j == 4) begin
        relation[j].adjacent = neighbors[compared_sub];
      end else begin
        relation[j].adjacent = |(neighbors & slot_mask[j]);
      end
      relation[j].start_in   = ~earlier(stop, arbitrated_start);
      relation[j].end_in     = ~earlier(arbitrated_end, start);
      relation[j].start_less = earlier(arbitrated_start, start);
      relation[j].start_more = earlier(start, arbitrated_start);
      relation[j].end_more   = earlier(stop, arbitrated_end);
      relation[j].end_less   = earlier(arbitrated_end, stop);
      relation[j].peak_more  = (arbitrated_peak > peak);
      relation[j].peak_less  = (peak > arbitrated_peak);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
    end else begin
      compared_valid <= arbitrated_valid;
    end
  end

  always_ff @(posedge clk) begin
    compared_start    <= arbitrated_start;
    compared_end      <= arbitrated_end;
    compared_sub      <= arbitrated_sub;
    compared_peak     <= arbitrated_peak;
    compared_onehot   <= 16'd1 << arbitrated_sub;
    compared_relation <= relation;
  end

  // Relations taken against the slot that the previous fold rewrote are rebuilt from its parts: the previous
  // descriptor and the slots it joined.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (fold_valid && fold_target[k]) begin
        current[k] = compared_relation[4];
        for (int j = 0; j < 4; j++) begin
          if (fold_joined[j]) begin
            current[k].adjacent   = current[k].adjacent | compared_relation[j].adjacent;
            current[k].start_in   = current[k].start_in | compared_relation[j].start_in;
            current[k].end_in     = current[k].end_in | compared_relation[j].end_in;
            current[k].start_less = current[k].start_less & compared_relation[j].start_less;
            current[k].start_more = current[k].start_more | compared_relation[j].start_more;
            current[k].end_more   = current[k].end_more & compared_relation[j].end_more;
            current[k].end_less   = current[k].end_less | compared_relation[j].end_less;
            current[k].peak_more  = current[k].peak_more & compared_relation[j].peak_more;
            current[k].peak_less  = current[k].peak_less | compared_relation[j].peak_less;
          end
        end
      end else begin
        current[k] = compared_relation[k];
      end
    end
  end

  // match adjacent subchannels with overlapping or touching intervals, or none while merging is off
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      match[k] = compared_valid & merge_enable & slot_valid[k] & current[k].adjacent & current[k].start_in
               & current[k].end_in;
    end
  end

  // close by gap, unless the descriptor folds into that slot
  assign gap_pick  = lowest(due & slot_valid & ~fold_target);
  assign gap_close = gap_pick & ~match;
  assign free      = ~slot_valid | gap_close;

  // pick the slot with the earliest end for a close by need
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      earliest[a] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b < a) begin
          earliest[a] = earliest[a] & end_more[b][a];
        end else if (b > a) begin
          earliest[a] = earliest[a] & ~end_more[a][b];
        end
      end
    end
  end

  assign need_close = (compared_valid & ~(|match) & ~(|free)) ? earliest : 4'b0;
  assign closing    = gap_close | need_close;

  always_comb begin
    if (|match) begin
      target = lowest(match);
    end else if (!compared_valid) begin
      target = '0;
    end else if (|free) begin
      target = lowest(free);
    end else begin
      target = earliest;
    end
  end

  // fold the earliest start, latest end and highest peak
  always_comb begin
    logic       take_start;
    logic       take_end;
    logic       take_peak;
    logic [3:0] pick_start;
    logic [3:0] pick_end;
    logic [3:0] pick_peak;
    take_start = 1'b1;
    take_end   = 1'b1;
    take_peak  = 1'b1;
    for (int k = 0; k < 4; k++) begin
      take_start    = take_start & (~match[k] | current[k].start_less);
      take_end      = take_end & (~match[k] | current[k].end_more);
      take_peak     = take_peak & (~match[k] | current[k].peak_more);
      pick_start[k] = match[k] & ~current[k].start_less;
      pick_end[k]   = match[k] & ~current[k].end_more;
      pick_peak[k]  = match[k] & ~current[k].peak_more;
      for (int l = 0; l < 4; l++) begin
        if (l != k) begin
          pick_start[k] = pick_start[k] & (~match[l] | ~start_less[l][k]);
          pick_end[k]   = pick_end[k] & (~match[l] | ~end_more[l][k]);
          pick_peak[k]  = pick_peak[k] & (~match[l] | ~peak_more[l][k]);
        end
      end
    end
    new_start = take_start ? compared_start : '0;
    new_end   = take_end ? compared_end : '0;
    new_peak  = take_peak ? compared_peak : '0;
    new_mask  = compared_onehot;
    for (int k = 0; k < 4; k++) begin
      new_start = new_start | ({32{pick_start[k]}} & slot_start[k]);
      new_end   = new_end | ({32{pick_end[k]}} & slot_end[k]);
      new_peak  = new_peak | ({12{pick_peak[k]}} & slot_peak[k]);
      new_mask  = new_mask | ({16{match[k]}} & slot_mask[k]);
    end
  end

  // order the folded slot against every other slot
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      row_start_less[l] = current[l].start_less;
      col_start_less[l] = current[l].start_more;
      row_end_more[l]   = current[l].end_more;
      col_end_more[l]   = current[l].end_less;
      row_peak_more[l]  = current[l].peak_more;
      col_peak_more[l]  = current[l].peak_less;
      for (int k = 0; k < 4; k++) begin
        if (match[k] && k != l) begin
          row_start_less[l] = row_start_less[l] | start_less[k][l];
          col_start_less[l] = col_start_less[l] & start_less[l][k];
          row_end_more[l]   = row_end_more[l] | end_more[k][l];
          col_end_more[l]   = col_end_more[l] & end_more[l][k];
          row_peak_more[l]  = row_peak_more[l] | peak_more[k][l];
          col_peak_more[l]  = col_peak_more[l] & peak_more[l][k];
        end
      end
    end
  end

  // update the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~match & ~closing) | target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= '0;
      slot_end   <= '0;
      slot_mask  <= '0;
      slot_peak  <= '0;
      start_less <= '0;
      end_more   <= '0;
      peak_more  <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (target[k]) begin
          slot_start[k] <= new_start;
          slot_end[k]   <= new_end;
          slot_mask[k]  <= new_mask;
          slot_peak[k]  <= new_peak;
        end
        for (int l = 0; l < 4; l++) begin
          if (k != l && target[k]) begin
            start_less[k][l] <= row_start_less[l];
            end_more[k][l]   <= row_end_more[l];
            peak_more[k][l]  <= row_peak_more[l];
          end else if (k != l && target[l]) begin
            start_less[k][l] <= col_start_less[k];
            end_more[k][l]   <= col_end_more[k];
            peak_more[k][l]  <= col_peak_more[k];
          end
        end
      end
    end
  end

  // find the slots whose end lies more than the gap behind the timestamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_less_gap <= '0;
      due         <= '0;
    end else begin
      ts_less_gap <= ts_count - {16'b0, merge_gap};
      for (int k = 0; k < 4; k++) begin
        due[k] <= earlier(slot_end[k], ts_less_gap);
      end
    end
  end

  // pass the fold on to the classifier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid  <= 1'b0;
      fold_target <= '0;
      fold_joined <= '0;
      fold_closed <= '0;
    end else begin
      fold_valid  <= compared_valid;
      fold_target <= target;
      fold_joined <= match;
      fold_closed <= closing;
    end
  end

  always_ff @(posedge clk) begin
    fold_start <= new_start;
    fold_end   <= new_end;
    fold_mask  <= new_mask;
  end

  // hand over the closed merged pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_early <= 1'b0;
    end else begin
      record_valid <= |closing;
      record_early <= |need_close;
    end
  end

  always_ff @(posedge clk) begin
    if (|closing) begin
      record_start <= '0;
      record_end   <= '0;
      record_mask  <= '0;
      record_peak  <= '0;
      for (int k = 0; k < 4; k++) begin
        if (closing[k]) begin
          record_start <= slot_start[k];
          record_end   <= slot_end[k];
          record_mask  <= slot_mask[k];
          record_peak  <= slot_peak[k];
        end
      end
    end
  end

  // form the merged pulse event
  assign width = record_end - record_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= record_valid & events_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      merged_data <= {4'h4, record_mask, (width[31:16] != 16'b0) ? 16'hFFFF : width[15:0], record_start[27:0]};
    end
  end

endmodule

// Sample player and pulse tracker
module cxd_tb_samples (
  input  logic        core_clk,
  input  int          core_cycle,
  output logic [3:0]  smp_valid,
  input  logic [3:0]  smp_ready,
  output logic [95:0] smp_data,
  output logic [7:0]  smp_sub
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SLOTS = 1 << 17;
  localparam int IDLE = 0;
  localparam int VECTORS = 1;
  localparam int RANDOM = 2;
  localparam int QUEUE = 8;
  localparam int MAX_GAP = 7;
  localparam int LOG = 256;
  localparam int DESC_LOG = 1024;

  int errors = 0;
  logic [31:0] rng = 32'h9E37_79B9;

  // vectors, one slot every 12 cycles
  logic [107:0] slots [0:MAX_SLOTS-1];
  int slot_count = 0;
  int next_slot = 0;

  // settings written by the test
  int mode = IDLE;
  int start_cycle = 0;
  bit gaps = 0;
  bit strict = 0;
  bit flush_request = 0;
  int ts_origin = 0;
  int noise = 40;
  bit auto_pulses = 0;
  int pulse_level [4][4];
  bit tag_error [4];

  // queued samples of each segment: {sub, I, Q} and the first cycle to offer it
  logic [25:0] queue_word [4][QUEUE];
  int queue_offer [4][QUEUE];
  int queue_head [4];
  int queue_count [4];
  bit offer_active [4];
  int last_accept [4];
  int random_sub [4];
  int pulse_left [4][4];

  // results
  int accepted [4];
  int stalls [4];
  int first_accept [4];
  int sub_count [4][4];
  int sub_total [4][4];

  // next tag if a wrong tag is skipped over, and if the expected order restarts after it
  int tag_skip [4];
  int tag_follow [4];

  // envelope and pulse tracker, following the partition registers
  int env_shift [4];
  int pulse_hi [4];
  int pulse_lo [4];
  int min_width [4];
  bit intake_on [4];
  bit detect_on [4];
  int env [4][4];
  bit in_pulse [4][4];
  int pulse_start [4][4];
  int pulse_peak [4][4];
  int last_start;
  int last_width;
  int last_peak;
  int descriptors [4];
  int borderline [4];
  int end_log [LOG];
  int end_count = 0;

  // descriptors of each segment in order: {start, width, peak [23:12], subchannel}
  logic [61:0] desc_log [4][DESC_LOG];
  int desc_logged [4];

  // offer queued samples as soon as they fall due, without the 12-cycle spacing
  bit burst = 0;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d samples: %s", core_cycle, text);
  endtask

  // Restore the partition defaults in the tracker.
  task automatic tracker_defaults(input int seg);
    env_shift[seg] = 3;
    pulse_hi[seg] = 'h10000;
    pulse_lo[seg] = 'h8000;
    min_width[seg] = 1;
    intake_on[seg] = 1;
    detect_on[seg] = 1;
  endtask

  task automatic tracker_clear();
    for (int seg = 0; seg < 4; seg++) begin
      tracker_defaults(seg);
      for (int sub = 0; sub < 4; sub++) begin
        env[seg][sub] = 0;
        in_pulse[seg][sub] = 0;
      end
    end
  endtask

  task automatic clear_counts();
    for (int seg = 0; seg < 4; seg++) begin
      accepted[seg] = 0;
      stalls[seg] = 0;
      descriptors[seg] = 0;
      desc_logged[seg] = 0;
      borderline[seg] = 0;
      first_accept[seg] = -1;
      for (int sub = 0; sub < 4; sub++) sub_count[seg][sub] = 0;
    end
  endtask

  // Follow a register write to a partition.
  task automatic note_write(input int seg, input int offset, input logic [31:0] data);
    case (offset)
      'h004: begin
        intake_on[seg] = data[0];
        detect_on[seg] = data[3];
        if (!data[3]) for (int sub = 0; sub < 4; sub++) in_pulse[seg][sub] = 0;
      end
      'h008: env_shift[seg] = int'(data[2:0]);
      'h018: pulse_hi[seg] = int'(data[23:0]);
      'h01C: pulse_lo[seg] = int'(data[23:0]);
      'h020: min_width[seg] = int'(data[15:0]);
      default: ;
    endcase
  endtask

  // Return the last pulse end at or before a cycle, and whether it stood alone.
  task automatic last_end(input int cycle, output int end_cycle, output bit alone);
    end_cycle = -1;
    alone = 0;
    for (int i = end_count - 1; i >= 0 && i >= end_count - LOG; i--) begin
      if (end_log[i % LOG] <= cycle) begin
        end_cycle = end_log[i % LOG];
        alone = 1;
        for (int j = i - 1; j >= 0 && j >= end_count - LOG; j--)
          if (end_log[j % LOG] >= end_cycle - 8) alone = 0;
        if (i + 1 < end_count && end_log[(i + 1) % LOG] == end_cycle) alone = 0;
        break;
      end
    end
  endtask

  task automatic push(input int seg, input logic [25:0] word, input int offer);
    int tail;
    if (queue_count[seg] == QUEUE) begin
      error($sformatf("segment %0d: sample queue overflow", seg));
      return;
    end
    tail = (queue_head[seg] + queue_count[seg]) % QUEUE;
    queue_word[seg][tail] = word;
    queue_offer[seg][tail] = offer;
    queue_count[seg]++;
  endtask

  function automatic logic [11:0] clamp12(input int value);
    if (value > 2047) return 12'd2047;
    if (value < -2048) return 12'h800;
    return value[11:0];
  endfunction

  // Make one random sample of a segment, inside a pulse while pulse_left counts down.
  function automatic logic [25:0] random_word(input int seg, input int sub);
    int i_value;
    int q_value;
    int level;
    if (auto_pulses && pulse_left[seg][sub] == 0 && random32() % 64 == 0) begin
      pulse_left[seg][sub] = random_range(3, 24);
      pulse_level[seg][sub] = 400 + 40 * sub;
    end
    level = 0;
    if (pulse_left[seg][sub] > 0) begin
      level = pulse_level[seg][sub];
      pulse_left[seg][sub]--;
    end
    i_value = random_range(-noise, noise) + (random32() % 2 == 0 ? level : -level);
    q_value = random_range(-noise, noise) + (random32() % 2 == 0 ? level : -level);
    return {sub[1:0], clamp12(i_value), clamp12(q_value)};
  endfunction

  // Queue the samples that fall due in this cycle.
  task automatic produce();
    int gap;
    int sub;
    logic [26:0] lane;
    if (core_cycle < start_cycle) return;
    if (mode == VECTORS) begin
      while (next_slot < slot_count && start_cycle + 12 * next_slot <= core_cycle) begin
        for (int seg = 0; seg < 4; seg++) begin
          lane = slots[next_slot][27 * seg +: 27];
          gap = gaps ? random_range(0, MAX_GAP) : 0;
          if (lane[26]) push(seg, lane[25:0], start_cycle + 12 * next_slot + gap);
        end
        next_slot++;
      end
    end else if (mode == RANDOM && (core_cycle - start_cycle) % 12 == 0) begin
      for (int seg = 0; seg < 4; seg++) begin
        if (queue_count[seg] >= 2) continue;
        sub = random_sub[seg];
        gap = gaps ? random_range(0, MAX_GAP) : 0;
        if (tag_error[seg]) begin
          tag_error[seg] = 0;
          push(seg, random_word(seg, (sub + 2) % 4), core_cycle + gap);
        end else begin
          push(seg, random_word(seg, sub), core_cycle + gap);
          random_sub[seg] = (sub + 1) % 4;
        end
      end
    end
  endtask

  // Feed an accepted sample to the tracker.
  task automatic track(input int seg, input logic [25:0] word, input int edge_index);
    int sub;
    int i_value;
    int q_value;
    int power;
    int ts;
    int width;
    if (!intake_on[seg]) return;
    sub = int'(word[25:24]);
    i_value = int'(signed'(word[23:12]));
    q_value = int'(signed'(word[11:0]));
    power = i_value * i_value + q_value * q_value;
    env[seg][sub] = env[seg][sub] + ((power - env[seg][sub]) >>> env_shift[seg]);
    if (!detect_on[seg]) return;
    ts = (edge_index - ts_origin) / 48;
    if (in_pulse[seg][sub] && env[seg][sub] > pulse_peak[seg][sub]) pulse_peak[seg][sub] = env[seg][sub];
    if (!in_pulse[seg][sub]) begin
      if (env[seg][sub] >= pulse_hi[seg]) begin
        in_pulse[seg][sub] = 1;
        pulse_start[seg][sub] = ts;
        pulse_peak[seg][sub] = env[seg][sub];
      end
    end else if (env[seg][sub] < pulse_lo[seg]) begin
      in_pulse[seg][sub] = 0;
      width = ts - pulse_start[seg][sub];
      last_start = pulse_start[seg][sub];
      last_width = width;
      last_peak = pulse_peak[seg][sub];
      if (width >= min_width[seg] + (gaps ? 1 : 0)) begin
        descriptors[seg]++;
        desc_log[seg][desc_logged[seg] % DESC_LOG] = {32'(last_start), 16'(width), 12'(last_peak >> 12), 2'(sub)};
        desc_logged[seg]++;
      end
      else if (gaps && width >= min_width[seg] - 1) borderline[seg]++;
      if (width >= min_width[seg] - (gaps ? 1 : 0)) begin
        end_log[end_count % LOG] = edge_index - 1;
        end_count++;
      end
    end
  endtask

  // Forget the partition state that a core reset clears.
  task automatic core_reset_seen();
    tracker_clear();
    for (int seg = 0; seg < 4; seg++) begin
      tag_skip[seg] = 0;
      tag_follow[seg] = 0;
      for (int sub = 0; sub < 4; sub++) sub_total[seg][sub] = 0;
    end
  endtask

  // a tag that is wrong under either reading of the tag order
  function automatic logic [1:0] wrong_tag(input int seg);
    for (int tag = 0; tag < 4; tag++)
      if (tag != tag_skip[seg] && tag != tag_follow[seg]) return 2'(tag);
    return 2'd0;
  endfunction

  // decimated samples since the counters were cleared
  function automatic int decimated(input int seg);
    int total;
    total = 0;
    for (int sub = 0; sub < 4; sub++)
      total += sub_total[seg][sub] / 4 - (sub_total[seg][sub] - sub_count[seg][sub]) / 4;
    return total;
  endfunction

  task automatic flush();
    for (int seg = 0; seg < 4; seg++) begin
      queue_count[seg] = 0;
      offer_active[seg] = 0;
      random_sub[seg] = 0;
      last_accept[seg] = -100;
      for (int sub = 0; sub < 4; sub++) begin
        pulse_left[seg][sub] = 0;
        env[seg][sub] = 0;
        in_pulse[seg][sub] = 0;
      end
    end
  endtask

  initial begin
    smp_valid = '0;
    smp_data = '0;
    smp_sub = '0;
    for (int seg = 0; seg < 4; seg++) begin
      queue_head[seg] = 0;
      tag_error[seg] = 0;
      for (int sub = 0; sub < 4; sub++) pulse_level[seg][sub] = 0;
    end
    flush();
    clear_counts();
    core_reset_seen();

    // Take the transfers of the edge just passed, then offer for the next edge. smp_ready holds the value
    // taken just before that edge.
    forever begin
      @(negedge core_clk);
      for (int seg = 0; seg < 4; seg++) begin
        if (!offer_active[seg]) continue;
        if (smp_ready[seg] === 1'b1) begin
          offer_active[seg] = 0;
          last_accept[seg] = core_cycle;
          if (first_accept[seg] < 0) first_accept[seg] = core_cycle;
          accepted[seg]++;
          sub_count[seg][queue_word[seg][queue_head[seg]][25:24]]++;
          sub_total[seg][queue_word[seg][queue_head[seg]][25:24]]++;
          if (int'(queue_word[seg][queue_head[seg]][25:24]) == tag_skip[seg]) tag_skip[seg] = (tag_skip[seg] + 1) % 4;
          tag_follow[seg] = (int'(queue_word[seg][queue_head[seg]][25:24]) + 1) % 4;
          track(seg, queue_word[seg][queue_head[seg]], core_cycle);
          queue_head[seg] = (queue_head[seg] + 1) % QUEUE;
          queue_count[seg]--;
        end else begin
          stalls[seg]++;
          if (strict) error($sformatf("segment %0d: smp_ready low for a sample at the normal rate", seg));
        end
      end

      if (flush_request) begin
        flush_request = 0;
        flush();
      end
      produce();
      for (int seg = 0; seg < 4; seg++) begin
        if (!offer_active[seg] && queue_count[seg] > 0 && core_cycle >= queue_offer[seg][queue_head[seg]]
            && (burst || core_cycle + 1 >= last_accept[seg] + 12)) begin
          offer_active[seg] = 1;
        end
        smp_valid[seg] = offer_active[seg];
        smp_data[24 * seg +: 24] = queue_word[seg][queue_head[seg]][23:0];
        smp_sub[2 * seg +: 2] = queue_word[seg][queue_head[seg]][25:24];
      end
    end
  end

  // all slots offered and taken
  function automatic bit finished();
    if (mode != VECTORS || next_slot < slot_count) return 0;
    for (int seg = 0; seg < 4; seg++)
      if (queue_count[seg] != 0) return 0;
    return 1;
  endfunction

endmodule

// Event and alert sink with scoreboard
module cxd_tb_sink (
  input  logic        core_clk,
  input  int          core_cycle,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [63:0] evt_data,
  input  logic        dfs_valid,
  output logic        dfs_ready,
  input  logic [63:0] dfs_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WORDS = 8192;
  localparam int LISTS = 14;
  localparam int DFS_LIST = 13;
  localparam int MERGED_LIST = 12;
  localparam int LOOKAHEAD = 64;

  int errors = 0;
  logic [31:0] rng = 32'h5BD1_E995;

  // ready policies: 0 always ready, 1 random, 2 long random stalls (evt) or held low (dfs), 3 one cycle in 8 (evt)
  int evt_policy = 0;
  int dfs_policy = 0;
  int dfs_low_run = 0;
  int evt_low_run = 0;
  int evt_high_run = 0;
  int dfs_high_run = 0;
  int evt_stall_cycles = 0;
  int dfs_stall_cycles = 0;

  // Event trace for the bandwidth check: one entry a cycle while trace_on, -2 with evt_ready low, -1 with no word
  // taken, 4 for a MERGED word, else the segment of the word taken.
  localparam int TRACE_LENGTH = 256;
  bit trace_on = 0;
  int trace_length = 0;
  int trace [0:TRACE_LENGTH-1];

  // port rules are checked only while the core side is out of reset
  bit check_on = 0;

  // taken words
  int evt_taken = 0;
  int dfs_taken = 0;
  int evt_by_type [16];
  int evt_by_segment [4];
  logic [63:0] merged_log [0:1023];
  int merged_count = 0;
  logic [63:0] sync_log [4][0:255];
  int sync_count [4];
  logic [63:0] stf_log [4][0:255];
  int stf_count [4];
  logic [63:0] pulse_log [4][0:1023];
  int pulse_count [4];
  logic [63:0] dfs_words [0:MAX_WORDS-1];
  int dfs_first [0:MAX_WORDS-1];
  int dfs_low_at [0:MAX_WORDS-1];
  int dfs_low_at_valid = -1;
  bit loss_is_error = 1;
  int last_dfs_low = -1;
  int dfs_valid_since = -1;

  // expected lists
  bit score_on = 0;
  int ts_base = 0;
  int width_slack = 0;
  logic [63:0] expected_evt [0:MAX_WORDS-1];
  logic [63:0] expected_dfs [0:MAX_WORDS-1];
  logic [63:0] list_word [LISTS][0:MAX_WORDS-1];
  int list_length [LISTS];
  int list_next [LISTS];
  int list_matched [LISTS];
  int lost [LISTS];
  int unexpected [LISTS];
  int duplicated [LISTS];

  // Every timestamp of one subchannel passes the same intake stamp, so without sample gaps its distance from
  // the model is the same in every word. The first matched word of a subchannel sets it.
  localparam int UNKNOWN = 99;
  int ts_offset [4][4];

  // previous cycle, for the hold rule
  logic evt_valid_q = 0;
  logic evt_ready_q = 0;
  logic [63:0] evt_data_q;
  logic dfs_valid_q = 0;
  logic dfs_ready_q = 0;
  logic [63:0] dfs_data_q;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d sink: %s", core_cycle, text);
  endtask

  // list of an event word: segment and type, the merged pulses, or the alerts
  function automatic int list_of(input logic [63:0] word, input bit alert);
    if (alert) return DFS_LIST;
    if (word[63:60] == 4'd4) return MERGED_LIST;
    if (word[63:60] >= 4'd1 && word[63:60] <= 4'd3) return 3 * int'(word[59:58]) + int'(word[63:60]) - 1;
    return -1;
  endfunction

  function automatic bit near(input longint seen, input longint wanted, input longint slack, input int bits);
    longint difference;
    longint modulus;
    modulus = longint'(1) << bits;
    difference = (seen - wanted) % modulus;
    if (difference < 0) difference += modulus;
    return difference <= slack || modulus - difference <= slack;
  endfunction

  // Compare a seen word with an expected one: timestamps within 1, widths within width_slack.
  function automatic bit same(input logic [63:0] seen, input logic [63:0] wanted, input int list);
    longint base;
    base = longint'(ts_base);
    if (list == DFS_LIST)
      return seen[63:40] == wanted[63:40] && near(longint'(seen[39:8]) - base, longint'(wanted[39:8]), 1, 32)
             && near(longint'(seen[7:0]), longint'(wanted[7:0]), longint'(width_slack), 8);
    if (list == MERGED_LIST)
      return seen[63:44] == wanted[63:44] && near(longint'(seen[27:0]) - base, longint'(wanted[27:0]), 1, 28)
             && near(longint'(seen[43:28]), longint'(wanted[43:28]), longint'(width_slack), 16);
    if (!near(longint'(seen[55:24]) - base, longint'(wanted[55:24]), 1, 32) || seen[63:56] != wanted[63:56]) return 0;
    if (seen[63:60] == 4'd3)
      return near(longint'(seen[23:8]), longint'(wanted[23:8]), longint'(width_slack), 16) && seen[7:0] == wanted[7:0];
    return seen[23:0] == wanted[23:0];
  endfunction

  // Load the expected words of a case into their lists; returns 0 when a file is missing or unterminated.
  function automatic bit load(input string folder);
    int file;
    bit ended;
    for (int list = 0; list < LISTS; list++) begin
      list_length[list] = 0;
      list_next[list] = 0;
      list_matched[list] = 0;
      lost[list] = 0;
      unexpected[list] = 0;
      duplicated[list] = 0;
    end
    for (int seg = 0; seg < 4; seg++)
      for (int sub = 0; sub < 4; sub++) ts_offset[seg][sub] = UNKNOWN;
    for (int part = 0; part < 2; part++) begin
      string path;
      path = {folder, part == 0 ? "/expect_evt.hex" : "/expect_dfs.hex"};
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("ERROR cycle %0d sink: cannot open %s", core_cycle, path);
        return 0;
      end
      $fclose(file);
      for (int i = 0; i < MAX_WORDS; i++) begin
        expected_evt[i] = '1;
        expected_dfs[i] = '1;
      end
      if (part == 0) $readmemh(path, expected_evt);
      else $readmemh(path, expected_dfs);
      ended = 0;
      for (int i = 0; i < MAX_WORDS; i++) begin
        logic [63:0] word;
        int list;
        word = part == 0 ? expected_evt[i] : expected_dfs[i];
        if (word === '1) begin
          ended = 1;
          break;
        end
        list = list_of(word, part == 1);
        if (list < 0 || $isunknown(word)) begin
          $display("ERROR cycle %0d sink: %s line %0d holds no event word: %016h", core_cycle, path, i + 1, word);
          return 0;
        end
        list_word[list][list_length[list]] = word;
        list_length[list]++;
      end
      if (!ended) begin
        $display("ERROR cycle %0d sink: %s has no end marker", core_cycle, path);
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int expected_total();
    int total;
    total = 0;
    for (int list = 0; list < LISTS; list++) total += list_length[list];
    return total;
  endfunction

  // Check that a matched partition word keeps the timestamp offset of its subchannel.
  task automatic check_offset(input logic [63:0] seen, input logic [63:0] wanted);
    int seg;
    int sub;
    int offset;
    seg = int'(seen[59:58]);
    sub = int'(seen[57:56]);
    offset = int'(signed'(seen[55:24] - 32'(ts_base) - wanted[55:24]));
    if (ts_offset[seg][sub] == UNKNOWN) ts_offset[seg][sub] = offset;
    else if (offset != ts_offset[seg][sub])
      error($sformatf("segment %0d subchannel %0d: timestamp of %016h is %0d from the model, earlier words %0d",
                      seg, sub, seen, offset, ts_offset[seg][sub]));
  endtask

  // Match one taken word against the next entries of its list.
  task automatic score(input logic [63:0] word, input bit alert);
    int list;
    int found;
    list = list_of(word, alert);
    if (list < 0) return;
    found = -1;
    for (int i = list_next[list]; i < list_length[list] && i < list_next[list] + LOOKAHEAD; i++) begin
      if (same(word, list_word[list][i], list)) begin
        found = i;
        break;
      end
    end
    if (found >= 0) begin
      if (found > list_next[list] && loss_is_error)
        error($sformatf("list %0d: %0d expected words skipped before %016h, first skipped %016h",
                        list, found - list_next[list], word, list_word[list][list_next[list]]));
      if (list < MERGED_LIST && width_slack == 0) check_offset(word, list_word[list][found]);
      lost[list] += found - list_next[list];
      list_next[list] = found + 1;
      list_matched[list]++;
    end else if (list_next[list] > 0 && same(word, list_word[list][list_next[list] - 1], list)) begin
      duplicated[list]++;
      error($sformatf("list %0d: word %016h repeated", list, word));
    end else begin
      unexpected[list]++;
      if (list_next[list] < list_length[list])
        error($sformatf("list %0d: seen %016h, expected %016h (ts base %0d)",
                        list, word, list_word[list][list_next[list]], ts_base));
      else
        error($sformatf("list %0d: seen %016h after the last expected word (ts base %0d)", list, word, ts_base));
    end
  endtask

  // Count what was never seen; returns the number of lost, repeated and unexpected words.
  task automatic finish_score(output int lost_total, output int repeat_total, output int extra_total);
    lost_total = 0;
    repeat_total = 0;
    extra_total = 0;
    for (int list = 0; list < LISTS; list++) begin
      if (list_next[list] < list_length[list]) begin
        if (loss_is_error) error($sformatf("list %0d: %0d expected words never seen, first %016h", list,
                        list_length[list] - list_next[list], list_word[list][list_next[list]]));
        lost[list] += list_length[list] - list_next[list];
        list_next[list] = list_length[list];
      end
      lost_total += lost[list];
      repeat_total += duplicated[list];
      extra_total += unexpected[list];
    end
  endtask

  // Check the fields that every word must hold.
  task automatic check_format(input logic [63:0] word, input bit alert);
    if (alert) begin
      if (word[63:60] != 4'hA || word[57:56] != 2'd0)
        error($sformatf("malformed alert %016h", word));
    end else if (!(word[63:60] >= 4'd1 && word[63:60] <= 4'd4)) begin
      error($sformatf("event of unknown type %016h", word));
    end
  endtask

  task automatic set_ready();
    case (evt_policy)
      0: evt_ready = 1'b1;
      1: evt_ready = random32() % 2 == 0;
      2: begin
        if (evt_low_run > 0) begin
          evt_ready = 1'b0;
          evt_low_run--;
        end else if (evt_high_run > 0) begin
          evt_ready = 1'b1;
          evt_high_run--;
        end else begin
          evt_low_run = int'(random32() % 6000);
          evt_high_run = 1 + int'(random32() % 60);
          evt_ready = 1'b1;
        end
      end
      3: evt_ready = random32() % 8 == 0;
      default: evt_ready = 1'b0;
    endcase
    case (dfs_policy)
      0: dfs_ready = 1'b1;
      1: begin
        if (dfs_low_run > 0) begin
          dfs_ready = 1'b0;
          dfs_low_run--;
        end else if (dfs_high_run > 0) begin
          dfs_ready = 1'b1;
          dfs_high_run--;
        end else begin
          dfs_low_run = int'(random32() % 32);
          dfs_high_run = 1 + int'(random32() % 40);
          dfs_ready = 1'b1;
        end
      end
      default: dfs_ready = 1'b0;
    endcase
  endtask

  int cycle;

  initial begin
    evt_ready = 1'b1;
    dfs_ready = 1'b1;
    for (int i = 0; i < 16; i++) evt_by_type[i] = 0;
    for (int i = 0; i < 4; i++) begin
      evt_by_segment[i] = 0;
      sync_count[i] = 0;
      stf_count[i] = 0;
      pulse_count[i] = 0;
    end
    // Judge the cycle that ended at the edge just passed, from the values taken just before it, then
    // set the readies for the next cycle.
    forever begin
      @(negedge core_clk);
      cycle = core_cycle - 1;
      if (!check_on) begin
        evt_valid_q = 0;
        dfs_valid_q = 0;
        dfs_valid_since = -1;
        set_ready();
        continue;
      end
      if ($isunknown({evt_valid, dfs_valid})) error("evt_valid or dfs_valid unknown");

      // events
      if (evt_valid_q && !evt_ready_q && !(evt_valid === 1'b1 && evt_data === evt_data_q))
        error($sformatf("event %016h withdrawn or changed before it was taken", evt_data_q));
      if (evt_valid === 1'b1 && evt_ready) begin
        evt_taken++;
        evt_by_type[evt_data[63:60]]++;
        if (evt_data[63:60] != 4'd4) evt_by_segment[evt_data[59:58]]++;
        else merged_log[merged_count++ % 1024] = evt_data;
        if (evt_data[63:60] == 4'd2) sync_log[evt_data[59:58]][sync_count[evt_data[59:58]]++ % 256] = evt_data;
        if (evt_data[63:60] == 4'd1) stf_log[evt_data[59:58]][stf_count[evt_data[59:58]]++ % 256] = evt_data;
        if (evt_data[63:60] == 4'd3) pulse_log[evt_data[59:58]][pulse_count[evt_data[59:58]]++ % 1024] = evt_data;
        check_format(evt_data, 0);
        if (score_on) score(evt_data, 0);
      end
      if (evt_valid === 1'b1 && !evt_ready) evt_stall_cycles++;
      if (trace_on && trace_length < TRACE_LENGTH)
        trace[trace_length++] = !evt_ready ? -2 : evt_valid !== 1'b1 ? -1 : evt_data[63:60] == 4'd4 ? 4
                                : int'(evt_data[59:58]);
      evt_valid_q = evt_valid === 1'b1;
      evt_ready_q = evt_ready;
      evt_data_q = evt_data;

      // alerts
      if (!dfs_ready) last_dfs_low = cycle;
      if (dfs_valid_q && !dfs_ready_q && !(dfs_valid === 1'b1 && dfs_data === dfs_data_q))
        error($sformatf("alert %016h withdrawn or changed before it was taken", dfs_data_q));
      if (dfs_valid === 1'b1 && dfs_valid_since < 0) begin
        dfs_valid_since = cycle;
        dfs_low_at_valid = last_dfs_low;
      end
      if (dfs_valid === 1'b1 && dfs_ready) begin
        if (dfs_taken < MAX_WORDS) begin
          dfs_words[dfs_taken] = dfs_data;
          dfs_first[dfs_taken] = dfs_valid_since;
          dfs_low_at[dfs_taken] = dfs_low_at_valid;
        end
        dfs_taken++;
        check_format(dfs_data, 1);
        if (score_on) score(dfs_data, 1);
        dfs_valid_since = -1;
      end
      if (dfs_valid === 1'b1 && !dfs_ready) dfs_stall_cycles++;
      dfs_valid_q = dfs_valid === 1'b1;
      dfs_ready_q = dfs_ready;
      dfs_data_q = dfs_data;

      set_ready();
    end
  end

endmodule

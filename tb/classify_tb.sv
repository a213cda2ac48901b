// Classifier unit testbench
module classify_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] HALF = 32'h8000_0000;
  localparam logic [31:0] WINDOW = 32'h0004_0000;
  localparam int SETTLE = 12;

  // ports
  logic             clk = 0;
  logic             rst_n = 0;
  logic             classify_enable = 1;
  logic             cand_bypass = 1;
  logic [3:0][31:0] pattern_width = '0;
  logic [3:0][31:0] pattern_pri = '0;
  logic [3:0][31:0] pattern_count = '0;
  logic [15:0]      pri_tol = 16'd2;
  logic [3:0]       candidate_valid = '0;
  logic [3:0][15:0] candidate_interval = '0;
  logic             fold_valid = 0;
  logic [31:0]      fold_start = '0;
  logic [31:0]      fold_end = '0;
  logic [15:0]      fold_mask = '0;
  logic [7:0]       fold_target = '0;
  logic [7:0]       fold_joined = '0;
  logic [7:0]       fold_closed = '0;
  logic             alert_valid;
  logic [3:0]       alert_patterns;
  logic [15:0]      alert_mask;
  logic [31:0]      alert_start;
  logic [7:0]       alert_width;
  logic [3:0][7:0]  pattern_state;

  // The slot fields are 4 bits wide in revisions A0 to E0 and 8 bits from F0 on, and the bench uses slots 0 to 3.
  top_classify dut (
    .fold_target (fold_target[$bits(dut.fold_target)-1:0]),
    .fold_joined (fold_joined[$bits(dut.fold_joined)-1:0]),
    .fold_closed (fold_closed[$bits(dut.fold_closed)-1:0]),
    .*
  );

  always #0.5 clk = ~clk;

  // reference state
  typedef struct {
    logic [3:0]  patterns;
    logic [15:0] mask;
    logic [31:0] start;
    logic [7:0]  width;
  } alert_t;

  logic [31:0] last_start [4];
  logic [7:0]  count [4];
  logic [3:0]  marked [4];
  alert_t      expected [$];
  logic [7:0]  used_slots;
  int          next_slot;
  int          errors;
  int          test_errors;
  string       test_name;

  task automatic fail(input string message);
    errors++;
    test_errors++;
    $error("%s: %s", test_name, message);
  endtask

  function automatic bit candidate_match(input logic [31:0] interval);
    for (int i = 0; i < 4; i++) begin
      longint difference = longint'(interval) - longint'(candidate_interval[i]);
      if (candidate_valid[i] && difference <= longint'(pri_tol) && difference >= -longint'(pri_tol)) return 1;
    end
    return 0;
  endfunction

  // apply the interval rule to one descriptor
  function automatic logic [3:0] judge(input int slot, input logic [31:0] start, input logic [31:0] width);
    logic [3:0] fire = '0;
    for (int p = 0; p < 4; p++) begin
      logic [31:0] interval = start - last_start[p];
      logic [15:0] pri_min = pattern_pri[p][15:0];
      logic [15:0] pri_max = pattern_pri[p][31:16];
      if (!classify_enable || !pattern_count[p][31] || marked[slot][p]) continue;
      if (width < pattern_width[p][15:0] || width > pattern_width[p][31:16]) continue;
      if (interval < pri_min || interval >= -WINDOW) continue;

      // A width of 65,535 may be saturated, so its start can lie anywhere before the last count.
      if (width == 65535 && interval >= HALF) continue;

      if (interval <= pri_max && (cand_bypass || candidate_match(interval))) count[p]++;
      else count[p] = 1;
      last_start[p] = start;
      marked[slot][p] = 1;
      if (count[p] == pattern_count[p][7:0]) begin
        fire[p] = 1;
        count[p] = 0;
      end
    end
    return fire;
  endfunction

  // check alerts in order
  always @(negedge clk) begin
    if (rst_n && $isunknown(alert_valid)) fail("alert_valid unknown");
    if (rst_n && alert_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected alert, patterns %b start 0x%08h", alert_patterns, alert_start));
      end else begin
        automatic alert_t want = expected.pop_front();
        if (alert_patterns !== want.patterns || alert_start !== want.start || alert_mask !== want.mask
            || alert_width !== want.width)
          fail($sformatf("alert patterns %b start 0x%08h mask %h width %0d, expected %b 0x%08h %h %0d",
                         alert_patterns, alert_start, alert_mask, alert_width, want.patterns, want.start,
                         want.mask, want.width));
      end
    end
  end

  task automatic reset();
    rst_n = 0;
    fold_valid = 0;
    fold_target = '0;
    fold_closed = '0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    for (int p = 0; p < 4; p++) begin
      last_start[p] = '0;
      count[p] = '0;
      marked[p] = '0;
    end
    expected.delete();
    used_slots = '0;
    next_slot = 0;
    @(negedge clk);
    check_state("reset");
  endtask

  task automatic set_pattern(input int p, input int least, input int greatest, input int pri_min, input int pri_max,
                         input int pulses, input bit enable = 1);
    pattern_width[p] = {16'(greatest), 16'(least)};
    pattern_pri[p] = {16'(pri_max), 16'(pri_min)};
    pattern_count[p] = {enable, 23'b0, 8'(pulses)};
  endtask

  task automatic check_state(input string where);
    for (int p = 0; p < 4; p++)
      if (pattern_state[p] !== count[p])
        fail($sformatf("%s: pattern %0d state %0d, expected %0d", where, p, pattern_state[p], count[p]));
  endtask

  // send one merged pulse in its own slot
  // after: cycles to the next descriptor, 0 to settle and close the slots
  task automatic pulse(input logic [31:0] start, input logic [31:0] width, input int after = 0);
    int slot = next_slot;
    logic [3:0] fire;
    if (used_slots[slot]) $fatal(1, "slot %0d reused before its close", slot);
    next_slot = (next_slot + 1) % 4;
    used_slots[slot] = 1;
    fold_valid = 1;
    fold_start = start;
    fold_end = start + width;
    fold_mask = 16'h0003 << (2 * slot);
    fold_target = 8'b1 << slot;
    fire = judge(slot, start, width);
    if (fire != 0) expected.push_back('{fire, fold_mask, start, (width > 255) ? 8'd255 : 8'(width)});
    $display("  %s: slot %0d S 0x%08h W %0d  n %0d %0d %0d %0d  alert %b", test_name, slot, start, width,
             count[0], count[1], count[2], count[3], fire);
    @(negedge clk);
    fold_valid = 0;
    fold_target = '0;
    if (after > 0) repeat (after - 1) @(negedge clk);
    else settle();
  endtask

  // close the slots used, then check state and alerts
  task automatic settle();
    repeat (4) @(negedge clk);
    fold_closed = used_slots;
    for (int k = 0; k < 4; k++) if (used_slots[k]) marked[k] = '0;
    @(negedge clk);
    fold_closed = '0;
    used_slots = '0;
    next_slot = 0;
    repeat (SETTLE) @(negedge clk);
    check_state("settled");
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected alerts missing, first for start 0x%08h", expected.size(), expected[0].start));
      expected.delete();
    end
  endtask

  // run a radar at 30000 spacing
  task automatic radar(input logic [31:0] first, input int pulses, input logic [31:0] width = 50);
    for (int k = 0; k < pulses; k++) pulse(first + 30000 * k, width);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    $display("%s: start", name);
    cand_bypass = 1;
    candidate_valid = '0;
    pri_tol = 16'd2;
    pattern_width = '0;
    pattern_pri = '0;
    pattern_count = '0;
    reset();
  endtask

  task automatic end_test();
    $display("%s: %s, %0d errors", test_name, (test_errors == 0) ? "PASS" : "FAIL", test_errors);
  endtask

  task automatic test_basic();
    begin_test("basic");
    set_pattern(0, 10, 100, 20000, 40000, 5);
    set_pattern(1, 10, 200, 20000, 40000, 3);
    set_pattern(2, 0, 65535, 0, 65535, 1, 0);

    // count from reset, coincident pulses between
    pulse(7, 50);
    pulse(30000, 50);
    pulse(30005, 50);
    pulse(60000, 150);
    pulse(75000, 50);
    pulse(105000, 50);

    // judge against the descriptor one cycle ahead
    pulse(135000, 50, 1);
    pulse(165000, 50);
    pulse(195000, 50, 1);
    pulse(195003, 50);

    // judge against the descriptor two cycles ahead
    pulse(225000, 50, 2);
    pulse(225004, 50);
    pulse(255000, 50, 1);
    pulse(255002, 50, 1);
    pulse(285000, 50);
    pulse(315000, 50, 2);
    pulse(360000, 150, 1);
    pulse(390000, 150);

    // match the candidate table
    cand_bypass = 0;
    candidate_valid = 4'b0010;
    candidate_interval[0] = 16'd30010;
    candidate_interval[1] = 16'd30000;
    pulse(420002, 50);
    pulse(450004, 50);
    pulse(480007, 50);
    pulse(510005, 50);
    pulse(540002, 50);
    pulse(570012, 50);
    candidate_valid = 4'b0011;
    pulse(600022, 50);
    cand_bypass = 1;

    // raise two alerts from one descriptor
    set_pattern(3, 10, 100, 20000, 40000, 5);
    radar(700000, 5);
    end_test();
  endtask

  task automatic test_after_reset();
    logic [31:0] firsts [3] = '{HALF + 12345, HALF, -WINDOW - 1};
    begin_test("case1_after_reset");
    set_pattern(0, 10, 100, 20000, 40000, 5);
    set_pattern(1, 10, 200, 20000, 40000, 4);
    foreach (firsts[i]) begin
      reset();
      $display("%s: first pulse 0x%08h after reset", test_name, firsts[i]);
      radar(firsts[i], 5);
    end
    end_test();
  endtask

  task automatic test_quiet_spell();
    longint gaps [7] = '{longint'(HALF), longint'(HALF) + 12345, (longint'(1) << 32) - (1 << 18) - 1,
                         (longint'(1) << 32) + HALF, (longint'(1) << 33) - (1 << 18) - 1,
                         (longint'(1) << 32) + 40001, (longint'(1) << 32) + 30000};
    logic [31:0] first = 32'd1000000;
    begin_test("case2_quiet_spell");
    set_pattern(0, 10, 100, 20000, 40000, 5);
    set_pattern(1, 10, 200, 20000, 40000, 4);
    foreach (gaps[i]) begin
      reset();
      $display("%s: 3 pulses, then quiet for %0d", test_name, gaps[i]);
      radar(first, 3);
      radar(first + 60000 + 32'(gaps[i]), 5);
    end
    end_test();
  endtask

  task automatic test_window_edges();
    logic [31:0] offsets [9] = '{19999, 20000, 40000, 40001, HALF - 1, HALF, -WINDOW - 1, -WINDOW, -1};
    logic [31:0] anchor = 32'd5000000;
    begin_test("window_edges");
    set_pattern(0, 10, 100, 20000, 40000, 5);
    set_pattern(1, 10, 200, 25000, 35000, 4);

    // place one pulse at each edge after two counted ones
    foreach (offsets[i]) begin
      reset();
      $display("%s: d = 0x%08h after a count", test_name, offsets[i]);
      radar(anchor, 2);
      pulse(anchor + 30000 + offsets[i], 50);
      radar(last_start[0] + 30000, 4);
    end

    // place it one and two cycles behind a counted pulse
    for (int behind = 1; behind <= 2; behind++) begin
      foreach (offsets[i]) begin
        if (i < 5) continue;
        reset();
        $display("%s: d = 0x%08h, %0d cycles behind a count", test_name, offsets[i], behind);
        pulse(anchor, 50);
        pulse(anchor + 30000, 50, behind);
        pulse(anchor + 30000 + offsets[i], 50);
        radar(last_start[0] + 30000, 4);
      end
    end
    end_test();
  endtask

  task automatic test_width_saturated();
    logic [31:0] offsets [9] = '{19999, 30000, 40001, HALF - 1, HALF, HALF + 5, -WINDOW - 1, -WINDOW, -1};
    logic [31:0] widths [5] = '{65535, 65534, 65536, 70000, 131071};
    logic [31:0] anchor = 32'd5000000;
    begin_test("width_saturated");
    set_pattern(0, 10, 65535, 20000, 40000, 3);
    set_pattern(1, 65534, 65535, 20000, 40000, 2);

    // step through the width range edges
    pulse(30000, 50);
    pulse(60000, 65535);
    pulse(60000, 65534);
    pulse(90000, 65534);
    pulse(120000, 70000);
    pulse(150000, 9);
    pulse(150000, 10);
    pulse(180000, 65535);
    pulse(210000, 65535);
    pulse(240000, 65534);
    pulse(270000, 65534);
    pulse(300000, 65536);
    pulse(300000, 131071);
    pulse(300000, 65535);

    // probe each interval after two saturated counts
    set_pattern(0, 10, 65535, 20000, 40000, 5);
    set_pattern(1, 65534, 65535, 25000, 35000, 4);
    set_pattern(2, 65535, 65535, 20000, 40000, 3);
    set_pattern(3, 0, 65534, 20000, 40000, 4);
    foreach (widths[w]) begin
      foreach (offsets[i]) begin
        reset();
        $display("%s: W %0d at d = 0x%08h after a count", test_name, widths[w], offsets[i]);
        radar(anchor, 2, 65535);
        pulse(anchor + 30000 + offsets[i], widths[w]);
        radar(last_start[0] + 30000, 4, 65535);
      end
    end

    // probe again one and two cycles behind a saturated count
    for (int behind = 1; behind <= 2; behind++) begin
      foreach (widths[w]) begin
        foreach (offsets[i]) begin
          reset();
          $display("%s: W %0d at d = 0x%08h, %0d cycles behind a count", test_name, widths[w], offsets[i],
                   behind);
          pulse(anchor, 65535);
          pulse(anchor + 30000, 65535, behind);
          pulse(anchor + 30000 + offsets[i], widths[w]);
          radar(last_start[0] + 30000, 4, 65535);
        end
      end
    end
    end_test();
  endtask

  initial begin
    automatic string name;
    if (!$value$plusargs("test=%s", name)) name = "all";
    rst_n = 0;
    errors = 0;
    case (name)
      "basic": test_basic();
      "case1_after_reset": test_after_reset();
      "case2_quiet_spell": test_quiet_spell();
      "window_edges": test_window_edges();
      "width_saturated": test_width_saturated();
      "all": begin
        test_basic();
        test_after_reset();
        test_quiet_spell();
        test_window_edges();
        test_width_saturated();
      end
      default: begin
        test_name = name;
        fail("unknown test");
      end
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

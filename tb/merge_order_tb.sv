// Merge arrival order unit testbench
module merge_order_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD = 48;
  localparam int PORT_SPACING = 12;
  localparam int ORDERED_GAP = 6;
  localparam int DESC_LATENCY = 20;
  localparam int RANDOM_ORDERS = 64;
  localparam int PARTIAL_PULSES = 64;
  localparam int PHASE_PULSES = 24;

  // ports
  logic             clk = 0;
  logic             rst_n = 0;
  logic [3:0]       seg_desc_valid = '0;
  logic [3:0]       seg_desc_ready;
  logic [3:0][63:0] seg_desc_data = '0;
  logic [31:0]      ts_count = '0;
  logic             merge_enable = 1;
  logic             events_enable = 1;
  logic [15:0]      merge_gap = 16'd8;
  logic             desc_taken;
  logic             record_valid;
  logic             record_early;
  logic [31:0]      record_start;
  logic [31:0]      record_end;
  logic [15:0]      record_mask;
  logic [11:0]      record_peak;
  logic             merged_valid;
  logic [63:0]      merged_data;

  // The fold outputs to the classifier are left open, because their widths are not part of this test.
  top_merge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .seg_desc_valid (seg_desc_valid),
    .seg_desc_ready (seg_desc_ready),
    .seg_desc_data  (seg_desc_data),
    .ts_count       (ts_count),
    .merge_enable   (merge_enable),
    .events_enable  (events_enable),
    .merge_gap      (merge_gap),
    .desc_taken     (desc_taken),
    .record_valid   (record_valid),
    .record_early   (record_early),
    .record_start   (record_start),
    .record_end     (record_end),
    .record_mask    (record_mask),
    .record_peak    (record_peak),
    .merged_valid   (merged_valid),
    .merged_data    (merged_data)
  );

  always #0.5 clk = ~clk;

  // timebase, one sample period every 48 cycles
  int phase;
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 0;
      ts_count <= '0;
    end else if (phase == PERIOD - 1) begin
      phase <= 0;
      ts_count <= ts_count + 32'd1;
    end else begin
      phase <= phase + 1;
    end
  end

  typedef struct {
    int          sub;
    logic [31:0] start;
    logic [15:0] width;
    logic [11:0] peak;
    int          cycle;
  } descriptor_t;

  typedef struct {
    logic [31:0] start;
    logic [31:0] stop;
    logic [15:0] mask;
    logic [11:0] peak;
    logic        early;
    logic [31:0] ts;
  } record_t;

  int          errors;
  int          test_errors;
  string       test_name;
  int          seed;
  int          taken;
  int          cases;
  int          bad_cases;
  record_t     records [$];
  logic [63:0] events [$];

  task automatic fail(input string message);
    errors++;
    test_errors++;
    if (test_errors <= 12) $error("%s: %s", test_name, message);
    else if (test_errors == 13) $display("%s: further errors of this test are counted only", test_name);
  endtask

  // collect records, events and taken descriptors
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown({desc_taken, record_valid, merged_valid})) fail("valid output unknown");
      if (desc_taken === 1'b1) taken++;
      if (record_valid === 1'b1)
        records.push_back('{record_start, record_end, record_mask, record_peak, record_early, ts_count});
      if (merged_valid === 1'b1) events.push_back(merged_data);
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset();
    rst_n = 0;
    seg_desc_valid = '0;
    cycles(8);
    rst_n = 1;

    // keep every start clear of the timestamp's reset value
    while (ts_count < 32'd64) @(negedge clk);
    records.delete();
    events.delete();
    taken = 0;
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    cases = 0;
    bad_cases = 0;
    $display("%s: start", name);
    merge_gap = 16'd8;
    reset();
  endtask

  task automatic end_test();
    $display("  %s: %0d of %0d cases closed other than as expected", test_name, bad_cases, cases);
    $display("%s: %s, %0d errors", test_name, (test_errors == 0) ? "PASS" : "FAIL", test_errors);
  endtask

  function automatic string mask_text(input logic [15:0] mask);
    return $sformatf("0x%04h", mask);
  endfunction

  function automatic string order_text(input descriptor_t list [$]);
    string text = "";
    foreach (list[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", list[i].sub)};
    return text;
  endfunction

  // Place the descriptors in list order, each at least `gap` cycles after the one before and 12 cycles after
  // the last one of its own partition. A gap of -1 draws a random gap of 0 to 6 cycles.
  task automatic schedule(ref descriptor_t list [$], input int gap);
    int last_on_port [4] = '{-PORT_SPACING, -PORT_SPACING, -PORT_SPACING, -PORT_SPACING};
    int previous = 0;
    foreach (list[i]) begin
      int port = list[i].sub / 4;
      int step = (gap < 0) ? $urandom_range(6, 0) : gap;
      int at = (i == 0) ? 0 : previous + step;
      if (at < last_on_port[port] + PORT_SPACING) at = last_on_port[port] + PORT_SPACING;
      list[i].cycle = at;
      last_on_port[port] = at;
      previous = at;
    end
  endtask

  // drive every descriptor in its cycle, as a one-cycle valid on its partition's port
  task automatic send(input descriptor_t list [$]);
    int last = 0;
    foreach (list[i]) if (list[i].cycle > last) last = list[i].cycle;
    for (int k = 0; k <= last; k++) begin
      seg_desc_valid = '0;
      foreach (list[i]) begin
        if (list[i].cycle == k) begin
          int port = list[i].sub / 4;
          if (seg_desc_ready[port] !== 1'b1) fail($sformatf("seg_desc_ready[%0d] low when a descriptor is due", port));
          seg_desc_valid[port] = 1'b1;
          seg_desc_data[port] = {list[i].start, list[i].width, list[i].peak, 2'b00, 2'(list[i].sub % 4)};
        end
      end
      @(negedge clk);
    end
    seg_desc_valid = '0;
  endtask

  // wait for the start of a sample period
  task automatic period_start();
    @(negedge clk);
    while (phase != 0) @(negedge clk);
  endtask

  // Expected merged pulse of a list of descriptors that all overlap
  task automatic expect_merged(input descriptor_t list [$], output record_t want);
    want.mask = '0;
    want.peak = '0;
    want.start = list[0].start;
    want.stop = list[0].start + 32'(list[0].width);
    want.early = 0;
    foreach (list[i]) begin
      logic [31:0] stop = list[i].start + 32'(list[i].width);
      want.mask[list[i].sub] = 1'b1;
      if ($signed(list[i].start - want.start) < 0) want.start = list[i].start;
      if ($signed(stop - want.stop) > 0) want.stop = stop;
      if (list[i].peak > want.peak) want.peak = list[i].peak;
    end
  endtask

  // Compare the records and MERGED events collected since the last check with the expected merged pulses,
  // in close order.
  task automatic check_closed(input string where, input record_t want [$]);
    int errors_before = test_errors;
    cases++;
    if (records.size() != want.size() || events.size() != want.size()) begin
      string masks = "";
      foreach (records[i]) masks = {masks, " ", mask_text(records[i].mask)};
      if (test_errors >= 12) $display("  %s: %s: %0d merged pulses, masks%s", test_name, where, records.size(), masks);
      fail($sformatf("%s: %0d records and %0d MERGED events, expected %0d (record masks:%s)", where,
                     records.size(), events.size(), want.size(), masks));
    end
    foreach (want[i]) begin
      logic [63:0] event_word = {4'd4, want[i].mask, 16'(want[i].stop - want[i].start), want[i].start[27:0]};
      if (i < records.size()) begin
        record_t got = records[i];
        if (got.mask !== want[i].mask || got.start !== want[i].start || got.stop !== want[i].stop
            || got.peak !== want[i].peak)
          fail($sformatf("%s: record %0d mask %s start %0d end %0d peak %0d, expected %s %0d %0d %0d", where, i,
                         mask_text(got.mask), got.start, got.stop, got.peak, mask_text(want[i].mask),
                         want[i].start, want[i].stop, want[i].peak));
        if (got.early !== 1'b0) fail($sformatf("%s: record %0d closed early", where, i));
        else if ($signed(got.ts - (want[i].stop + 32'(merge_gap))) < 0
            || $signed(got.ts - (want[i].stop + 32'(merge_gap))) > 2)
          fail($sformatf("%s: record %0d closed at ts_count %0d, end %0d and MERGE_GAP %0d", where, i, got.ts,
                         want[i].stop, merge_gap));
      end
      if (i < events.size() && events[i] !== event_word)
        fail($sformatf("%s: MERGED event %0d is 0x%016h, expected 0x%016h", where, i, events[i], event_word));
    end
    if (test_errors != errors_before) bad_cases++;
    records.delete();
    events.delete();
  endtask

  // Send one pulse alone and check that it closes by gap as one merged pulse. A gap of -2 keeps the cycles
  // already placed in the list.
  task automatic pulse_alone(input string where, input descriptor_t list [$], input int gap);
    record_t want [$];
    record_t merged;
    logic [31:0] close_ts;
    int guard = 0;
    if (gap != -2) schedule(list, gap);
    expect_merged(list, merged);
    want.push_back(merged);
    taken = 0;
    send(list);
    close_ts = merged.stop + 32'(merge_gap) + 32'd3;
    while ($signed(ts_count - close_ts) < 0 && guard < PERIOD * (int'(merge_gap) + 40)) begin
      @(negedge clk);
      guard++;
    end
    cycles(8);
    if (taken != list.size()) fail($sformatf("%s: %0d descriptors taken, %0d sent", where, taken, list.size()));
    check_closed(where, want);
  endtask

  // descriptors of one pulse over subchannels first to first + count - 1, in the given order
  function automatic void make_pulse(input int order [$], input logic [31:0] start, input int width,
                                     output descriptor_t list [$]);
    list.delete();
    foreach (order[i]) begin
      descriptor_t item;
      item.sub = order[i];
      item.start = start;
      item.width = 16'(width);
      item.peak = 12'($urandom_range(4095, 256));
      item.cycle = 0;
      list.push_back(item);
    end
  endfunction

  // a start that puts every end one sample period behind the current ts_count
  function automatic logic [31:0] start_for(input int width);
    return ts_count - 32'(width) - 32'd1;
  endfunction

  function automatic void shuffle_order(ref int order [$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = $urandom_range(i, 0);
      int keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
  endfunction

  task automatic named_order(input string label, input int order [$]);
    descriptor_t list [$];
    period_start();
    make_pulse(order, start_for(10), 10, list);
    $display("  %s: %s order %s", test_name, label, order_text(list));
    pulse_alone(label, list, ORDERED_GAP);
  endtask

  // Every segment is sampled at the same edges, and each subchannel's descriptors reach the four ports in the
  // same cycle, 12 cycles after those of the subchannel sampled before. Subchannels 0 and 1 take one more
  // sample than 2 and 3.
  task automatic test_fault_order();
    descriptor_t list [$];
    int subs [4] = '{2, 3, 0, 1};
    logic [31:0] start;
    begin_test("fault_order");
    for (int lead = 0; lead < 4; lead++) begin
      period_start();
      cycles(lead);
      start = start_for(11);
      list.delete();
      foreach (subs[n]) begin
        for (int g = 0; g < 4; g++) begin
          descriptor_t item;
          item.sub = 4 * g + subs[n];
          item.start = start;
          item.width = (subs[n] < 2) ? 16'd11 : 16'd10;
          item.peak = 12'($urandom_range(4095, 256));
          item.cycle = 12 * n;
          list.push_back(item);
        end
      end
      $display("  %s: segments together, %0d cycles into the period", test_name, lead);
      pulse_alone($sformatf("segments together, %0d cycles in", lead), list, -2);
    end

    // the same order one descriptor at a time
    named_order("fault text order", '{2, 6, 10, 14, 3, 7, 11, 15, 0, 4, 8, 12, 1, 5, 9, 13});
    end_test();
  endtask

  task automatic test_fixed_orders();
    int order [$];
    begin_test("fixed_orders");
    named_order("ascending", '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
    named_order("descending", '{15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0});
    named_order("evens first", '{0, 2, 4, 6, 8, 10, 12, 14, 1, 3, 5, 7, 9, 11, 13, 15});
    named_order("odds first", '{1, 3, 5, 7, 9, 11, 13, 15, 0, 2, 4, 6, 8, 10, 12, 14});
    named_order("evens first, reversed", '{14, 12, 10, 8, 6, 4, 2, 0, 15, 13, 11, 9, 7, 5, 3, 1});
    named_order("odds first, reversed", '{15, 13, 11, 9, 7, 5, 3, 1, 14, 12, 10, 8, 6, 4, 2, 0});
    named_order("fault text order, reversed", '{13, 9, 5, 1, 12, 8, 4, 0, 15, 11, 7, 3, 14, 10, 6, 2});
    named_order("every fourth", '{0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15});
    named_order("outside in", '{0, 15, 2, 13, 4, 11, 6, 9, 8, 7, 10, 5, 12, 3, 14, 1});
    end_test();
  endtask

  task automatic test_random_orders();
    begin_test("random_orders");
    for (int n = 0; n < RANDOM_ORDERS; n++) begin
      int order [$];
      descriptor_t list [$];
      int width = $urandom_range(40, 1);
      for (int s = 0; s < 16; s++) order.push_back(s);
      shuffle_order(order);
      period_start();
      cycles($urandom_range(PERIOD - 1, 0));
      make_pulse(order, start_for(width), width, list);
      if (n % 16 == 0) $display("  %s: order %0d of %0d, %s", test_name, n, RANDOM_ORDERS, order_text(list));
      pulse_alone($sformatf("order %0d (%s)", n, order_text(list)), list, (n % 2 == 0) ? ORDERED_GAP : -1);
    end
    end_test();
  endtask

  // pulses over fewer neighbouring subchannels
  task automatic test_partial();
    begin_test("partial");
    for (int n = 0; n < PARTIAL_PULSES; n++) begin
      int order [$];
      descriptor_t list [$];
      int count = (n < 15) ? n + 1 : $urandom_range(15, 2);
      int first = $urandom_range(16 - count, 0);
      int width = $urandom_range(20, 1);
      for (int s = first; s < first + count; s++) order.push_back(s);
      shuffle_order(order);
      period_start();
      cycles($urandom_range(PERIOD - 1, 0));
      make_pulse(order, start_for(width), width, list);
      if (n % 16 == 0) $display("  %s: pulse %0d of %0d, %s", test_name, n, PARTIAL_PULSES, order_text(list));
      pulse_alone($sformatf("pulse %0d (%s)", n, order_text(list)), list, (n % 2 == 0) ? ORDERED_GAP : -1);
    end
    end_test();
  endtask

  // Sample each segment at its own random phase, and end the pulse at a random cycle, so that the arrival
  // order follows from where the end falls against each segment's slots.
  task automatic test_phases();
    begin_test("phases");
    for (int n = 0; n < PHASE_PULSES; n++) begin
      descriptor_t list [$];
      int offset [4];
      int rise = PERIOD;
      int fall = rise + PERIOD * $urandom_range(12, 3) + $urandom_range(PERIOD - 1, 0);
      int first_cycle;
      logic [31:0] now;

      // cycles count from the start of the current sample period
      period_start();
      now = ts_count;
      for (int g = 0; g < 4; g++) offset[g] = $urandom_range(PORT_SPACING - 1, 0);
      for (int g = 0; g < 4; g++) begin
        for (int c = 0; c < 4; c++) begin
          descriptor_t item;
          int slot = offset[g] + PORT_SPACING * c;
          int first = rise + ((slot - rise) % PERIOD + PERIOD) % PERIOD;
          int last = fall + ((slot - fall) % PERIOD + PERIOD) % PERIOD;
          item.sub = 4 * g + c;
          item.start = now + 32'(first / PERIOD);
          item.width = 16'((last - first) / PERIOD);
          item.peak = 12'($urandom_range(4095, 256));
          item.cycle = last + DESC_LATENCY;
          list.push_back(item);
        end
      end
      list.sort() with (item.cycle);
      first_cycle = list[0].cycle;
      foreach (list[i]) list[i].cycle -= first_cycle;
      cycles(first_cycle - 1);
      if (n % 8 == 0) $display("  %s: pulse %0d of %0d, phases %0d %0d %0d %0d, arrival %s", test_name, n,
                               PHASE_PULSES, offset[0], offset[1], offset[2], offset[3], order_text(list));
      pulse_alone($sformatf("pulse %0d (%s)", n, order_text(list)), list, -2);
    end
    end_test();
  endtask

  // Two pulses over the whole channel whose intervals do not touch stay apart, with the first still open
  // while the second arrives.
  task automatic test_separate();
    record_t want [$];
    record_t merged;
    descriptor_t first [$];
    descriptor_t second [$];
    int order [$];
    logic [31:0] close_ts;
    int guard;
    begin_test("separate");
    merge_gap = 16'd16;
    for (int s = 0; s < 16; s++) order.push_back(s);
    for (int round = 0; round < 4; round++) begin
      period_start();
      make_pulse(order, start_for(6), 6, first);
      make_pulse(order, first[0].start + 32'd8, 4, second);
      schedule(first, ORDERED_GAP);
      schedule(second, (round % 2 == 0) ? ORDERED_GAP : -1);
      expect_merged(first, merged);
      want.delete();
      want.push_back(merged);
      expect_merged(second, merged);
      want.push_back(merged);
      taken = 0;
      send(first);
      while ($signed(ts_count - second[0].start - 32'd5) < 0) @(negedge clk);
      $display("  %s: round %0d, second pulse starts %0d sample periods after the first ends", test_name, round,
               second[0].start - want[0].stop);
      send(second);
      close_ts = merged.stop + 32'(merge_gap) + 32'd3;
      guard = 0;
      while ($signed(ts_count - close_ts) < 0 && guard < PERIOD * 64) begin
        @(negedge clk);
        guard++;
      end
      cycles(8);
      if (taken != 32) fail($sformatf("round %0d: %0d descriptors taken, 32 sent", round, taken));
      check_closed($sformatf("round %0d", round), want);
    end
    end_test();
  endtask

  // give up on a hang
  initial begin
    #20ms;
    $fatal(1, "BENCH FAIL, watchdog");
  end

  initial begin
    automatic string name;
    if (!$value$plusargs("test=%s", name)) name = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    case (name)
      "fault_order": test_fault_order();
      "fixed_orders": test_fixed_orders();
      "random_orders": test_random_orders();
      "partial": test_partial();
      "phases": test_phases();
      "separate": test_separate();
      "all": begin
        test_fault_order();
        test_fixed_orders();
        test_random_orders();
        test_partial();
        test_phases();
        test_separate();
      end
      default: begin
        test_name = name;
        fail("unknown test");
      end
    endcase
    $display("FIGURE cycles %0d", $time / 1ns);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    end
  end

endmodule

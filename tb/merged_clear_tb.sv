// Merged pulse counter clear unit testbench
module merged_clear_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD = 48;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] MERGE_GAP = 16'h000C;
  localparam logic [15:0] PRI_CFG = 16'h0010;
  localparam logic [15:0] STATUS = 16'h001C;
  localparam logic [15:0] CNT_DIFF_DROP = 16'h0028;
  localparam logic [15:0] CNT_MERGED = 16'h002C;
  localparam logic [15:0] CNT_DESC = 16'h0030;
  localparam logic [15:0] EPOCH = 16'h0034;
  localparam logic [15:0] HISTOGRAM = 16'h0800;
  localparam logic [15:0] HISTORY = 16'h1000;
  localparam logic [31:0] SEARCH_SETTING = 32'h0000_0016;
  localparam logic [31:0] PRI_SETTING = 32'h0004_0080;
  localparam int PRI_DEPTH = 8;
  localparam int AXI_LIMIT = 200;
  localparam int FIRST_GAP = 8;
  localparam int CLOSE_WAIT = 2 * PERIOD;
  localparam int MOST_OPEN = 32;
  localparam int EARLIEST = 6;
  localparam int LATEST = 0;

  // ports
  logic             core_clk = 0;
  logic             core_reset_n = 0;
  logic             core_open = 0;
  logic             cfg_phase = 0;
  logic             cfg_rst_n = 0;
  logic             test_mode = 0;
  logic [15:0]      s_axi_awaddr = '0;
  logic             s_axi_awvalid = 0;
  logic             s_axi_awready;
  logic [31:0]      s_axi_wdata = '0;
  logic [3:0]       s_axi_wstrb = '0;
  logic             s_axi_wvalid = 0;
  logic             s_axi_wready;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_bvalid;
  logic             s_axi_bready = 1;
  logic [15:0]      s_axi_araddr = '0;
  logic             s_axi_arvalid = 0;
  logic             s_axi_arready;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic             s_axi_rvalid;
  logic             s_axi_rready = 1;
  logic [3:0]       seg_cfg_req;
  logic [3:0]       seg_cfg_write;
  logic [3:0][12:0] seg_cfg_addr;
  logic [3:0][31:0] seg_cfg_wdata;
  logic [3:0]       seg_cfg_ack = '0;
  logic [3:0][31:0] seg_cfg_rdata = '0;
  logic [4:0]       ctrl;
  logic [15:0]      merge_gap;
  logic [3:0]       pri_shift;
  logic [4:0]       pri_depth;
  logic [11:0]      pri_peak;
  logic [31:0]      pri_epoch;
  logic [15:0]      pri_tol;
  logic [3:0][31:0] pattern_width;
  logic [3:0][31:0] pattern_pri;
  logic [3:0][31:0] pattern_count;
  logic [31:0]      ts_count = '0;
  logic             period_end;
  logic [19:0]      epoch;
  logic [3:0]       candidate_valid;
  logic [3:0][15:0] candidate_interval;
  logic [3:0][11:0] candidate_count;
  logic [4:0]       diff_dropped;
  logic [7:0]       record_address;
  logic             history_restart;
  logic             window_req;
  logic             window_history;
  logic [7:0]       window_index;
  logic [1:0]       window_word;
  logic             window_ack;
  logic [31:0]      window_data;
  logic [3:0]       seg_desc_valid = '0;
  logic [3:0]       seg_desc_ready;
  logic [3:0][63:0] seg_desc_data = '0;
  logic             desc_taken;
  logic             record_valid;
  logic             record_early;
  logic [31:0]      record_start;
  logic [31:0]      record_end;
  logic [15:0]      record_mask;
  logic [11:0]      record_peak;
  logic             merged_valid;
  logic [63:0]      merged_data;

  top_regs u_regs (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .core_open          (core_open),
    .cfg_phase          (cfg_phase),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (test_mode),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .seg_cfg_req        (seg_cfg_req),
    .seg_cfg_write      (seg_cfg_write),
    .seg_cfg_addr       (seg_cfg_addr),
    .seg_cfg_wdata      (seg_cfg_wdata),
    .seg_cfg_ack        (seg_cfg_ack),
    .seg_cfg_rdata      (seg_cfg_rdata),
    .ctrl               (ctrl),
    .merge_gap          (merge_gap),
    .pri_shift          (pri_shift),
    .pri_depth          (pri_depth),
    .pri_peak           (pri_peak),
    .pri_epoch          (pri_epoch),
    .pri_tol            (pri_tol),
    .pattern_width      (pattern_width),
    .pattern_pri        (pattern_pri),
    .pattern_count      (pattern_count),
    .ts_count           (ts_count),
    .epoch              (epoch),
    .pattern_state      ('0),
    .candidate_valid    (candidate_valid),
    .candidate_interval (candidate_interval),
    .candidate_count    (candidate_count),
    .alerts_raised      (3'd0),
    .alerts_dropped     (3'd0),
    .diff_dropped       (diff_dropped),
    .merged_closed      (record_valid),
    .closed_early       (record_early),
    .desc_taken         (desc_taken),
    .event_dropped      (1'b0),
    .record_address     (record_address),
    .history_restart    (history_restart),
    .window_req         (window_req),
    .window_history     (window_history),
    .window_index       (window_index),
    .window_word        (window_word),
    .window_ack         (window_ack),
    .window_data        (window_data)
  );

  // The fold outputs to the classifier are left open, because the classifier is not part of this test.
  top_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .seg_desc_valid (seg_desc_valid),
    .seg_desc_ready (seg_desc_ready),
    .seg_desc_data  (seg_desc_data),
    .ts_count       (ts_count),
    .merge_enable   (ctrl[0]),
    .events_enable  (ctrl[3]),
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

  top_pri u_pri (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .period_end         (period_end),
    .search_enable      (ctrl[2]),
    .pri_shift          (pri_shift),
    .pri_depth          (pri_depth),
    .pri_peak           (pri_peak),
    .pri_epoch          (pri_epoch),
    .record_valid       (record_valid),
    .record_start       (record_start),
    .record_end         (record_end),
    .record_mask        (record_mask),
    .record_peak        (record_peak),
    .record_address     (record_address),
    .history_restart    (history_restart),
    .epoch              (epoch),
    .candidate_valid    (candidate_valid),
    .candidate_interval (candidate_interval),
    .candidate_count    (candidate_count),
    .diff_dropped       (diff_dropped),
    .window_req         (window_req),
    .window_history     (window_history),
    .window_index       (window_index),
    .window_word        (window_word),
    .window_ack         (window_ack),
    .window_data        (window_data)
  );

  always #0.5 core_clk = ~core_clk;

  // cfg_phase is high in every second cycle
  always @(negedge core_clk) cfg_phase <= ~cfg_phase;

  // timebase, one sample period every 48 cycles
  int phase;
  assign period_end = (phase == PERIOD - 1);
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase <= 0;
      ts_count <= '0;
    end else if (period_end) begin
      phase <= 0;
      ts_count <= ts_count + 32'd1;
    end else begin
      phase <= phase + 1;
    end
  end

  typedef struct {
    logic [31:0] start;
    logic [31:0] stop;
    logic [15:0] mask;
    logic [11:0] peak;
  } record_t;

  int          errors;
  int          test_errors;
  string       test_name;
  int          write_latency;
  int          close_latency;
  int          cycle;
  int          clear_cycle;
  int          close_cycle;
  int          meeting;
  int          descriptors;

  // interval search reference: records since the last clear, histogram counts and records in close order
  logic [31:0] since_clear [$];
  int          expected_bins [256];
  record_t     closed [$];
  int          clears;

  task automatic fail(input string message);
    errors++;
    test_errors++;
    if (test_errors <= 12) $error("%s: %s", test_name, message);
    else if (test_errors == 13) $display("%s: further errors of this test are counted only", test_name);
  endtask

  // Follow every clear and close. A clear and a close in one cycle count as the clear first, then the close.
  always @(negedge core_clk) begin
    cycle++;
    if (core_reset_n === 1'b1) begin
      if ($isunknown({history_restart, record_valid})) fail("history_restart or record_valid unknown");
      if (history_restart === 1'b1) begin
        since_clear.delete();
        clear_cycle = cycle;
        clears++;
      end
      if (record_valid === 1'b1) begin
        automatic int depth = (since_clear.size() < PRI_DEPTH) ? since_clear.size() : PRI_DEPTH;
        for (int i = 1; i <= depth; i++) begin
          automatic logic [31:0] difference = record_start - since_clear[since_clear.size() - i];
          if (difference < 32'd256 && expected_bins[difference] < 4095) expected_bins[difference]++;
        end
        since_clear.push_back(record_start);
        closed.push_back('{record_start, record_end, record_mask, record_peak});
        close_cycle = cycle;
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait for a falling edge whose next rising edge is also a cfg_clk edge. The phase flop took cfg_phase
  // at the last rising edge, and the bench changes cfg_phase only after this point of the time step.
  task automatic cfg_slot();
    do @(negedge core_clk); while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    cfg_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    #0.1;
    while (s_axi_arready !== 1'b1) begin
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("read of 0x%04h: no arready", address));
        s_axi_arvalid = 0;
        data = 'x;
        return;
      end
      cfg_slot();
      #0.1;
    end
    cfg_slot();
    s_axi_arvalid = 0;
    #0.1;
    while (s_axi_rvalid !== 1'b1) begin
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("read of 0x%04h: no rvalid", address));
        data = 'x;
        return;
      end
      cfg_slot();
      #0.1;
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of 0x%04h: rresp %b", address, s_axi_rresp));
    cfg_slot();
  endtask

  // A write that is already at a cfg_clk slot starts there, so that its cycle can be placed.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input bit placed = 0);
    int waited = 0;
    bit address_done;
    bit data_done;
    if (!placed) cfg_slot();
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    #0.1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("write of 0x%04h: no awready or wready", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
      address_done = s_axi_awvalid && s_axi_awready === 1'b1;
      data_done = s_axi_wvalid && s_axi_wready === 1'b1;
      cfg_slot();
      if (address_done) s_axi_awvalid = 0;
      if (data_done) s_axi_wvalid = 0;
      #0.1;
    end
    while (s_axi_bvalid !== 1'b1) begin
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("write of 0x%04h: no bvalid", address));
        return;
      end
      cfg_slot();
      #0.1;
    end
    if (s_axi_bresp !== 2'b00) fail($sformatf("write of 0x%04h: bresp %b", address, s_axi_bresp));
    cfg_slot();
  endtask

  task automatic check_register(input string where, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", where, address, data, expected));
  endtask

  task automatic reset();
    core_reset_n = 0;
    core_open = 0;
    cfg_rst_n = 0;
    seg_desc_valid = '0;
    cycles(40);
    core_reset_n = 1;
    cfg_rst_n = 1;
    cycles(9);
    core_open = 1;

    // let the histogram clear after the reset end
    cycles(300);
    since_clear.delete();
    closed.delete();
    foreach (expected_bins[b]) expected_bins[b] = 0;
    clears = 0;
    axi_write(CTRL, SEARCH_SETTING);
    axi_write(MERGE_GAP, 32'h0000_FFFF);
    axi_write(PRI_CFG, PRI_SETTING);
    while (ts_count < 32'd16) @(negedge core_clk);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    $display("%s: start", name);
  endtask

  task automatic end_test();
    $display("%s: %s, %0d errors", test_name, (test_errors == 0) ? "PASS" : "FAIL", test_errors);
  endtask

  // one width-1 pulse on one subchannel, its end a sample period behind ts_count
  task automatic send_descriptor(input int index);
    int sub = index % 16;
    seg_desc_valid = '0;
    seg_desc_valid[sub / 4] = 1'b1;
    seg_desc_data[sub / 4] = {ts_count - 32'd2, 16'd1, 12'(16 * index + 1), 2'b00, 2'(sub % 4)};
    if (seg_desc_ready[sub / 4] !== 1'b1) fail($sformatf("seg_desc_ready[%0d] low for descriptor %0d", sub / 4, index));
    @(negedge core_clk);
    seg_desc_valid = '0;
  endtask

  // Descriptor k follows descriptor k - 1 by 8 + k sample periods, so that the differences between records
  // differ and a record paired with the wrong neighbours shows in the histogram.
  task automatic wait_gap(input int index);
    logic [31:0] due = ts_count + 32'(FIRST_GAP + index);
    while (ts_count != due) @(negedge core_clk);
    cycles(5);
  endtask

  // Place the clear's write and the descriptor that closes by need so that the close comes `offset` cycles
  // after the clear, and return the offset seen.
  task automatic clear_and_close(input int index, input int offset, output int seen);
    int delta = write_latency - close_latency + offset;
    int write_at = 2 + 2 * ((delta < 0) ? (1 - delta) / 2 : 0);
    int descriptor_at = write_at + delta;
    int start;
    clear_cycle = -1;
    close_cycle = -1;
    cfg_slot();
    start = cycle;
    fork
      begin
        cycles(write_at);
        axi_write(CNT_MERGED, 32'hFFFF_FFFF, 1);
      end
      begin
        cycles(descriptor_at);
        send_descriptor(index);
      end
    join

    // wait for the close
    for (int waited = 0; waited < CLOSE_WAIT && close_cycle < 0; waited++) @(negedge core_clk);
    cycles(8);
    if (clear_cycle < 0 || close_cycle < 0) begin
      fail($sformatf("descriptor %0d: clear %s, close %s", index, (clear_cycle < 0) ? "not seen" : "seen",
                     (close_cycle < 0) ? "not seen" : "seen"));
      seen = -1000;
      return;
    end
    seen = close_cycle - clear_cycle;
    write_latency = clear_cycle - start - write_at;
    close_latency = close_cycle - start - descriptor_at;
  endtask

  // read one record of the merged history
  task automatic read_record(input int address, output record_t got);
    logic [31:0] data;
    axi_read(HISTORY + 16'(16 * address), got.start);
    axi_read(HISTORY + 16'(16 * address + 4), got.stop);
    axi_read(HISTORY + 16'(16 * address + 8), data);
    got.mask = data[15:0];
    axi_read(HISTORY + 16'(16 * address + 12), data);
    got.peak = data[11:0];
  endtask

  task automatic check_record(input string where, input int address, input record_t want);
    record_t got;
    read_record(address, got);
    if (got.start !== want.start || got.stop !== want.stop || got.mask !== want.mask || got.peak !== want.peak)
      fail($sformatf("%s: history address %0d holds start %0d end %0d mask 0x%04h peak %0d, expected %0d %0d 0x%04h %0d",
                     where, address, got.start, got.stop, got.mask, got.peak, want.start, want.stop, want.mask,
                     want.peak));
  endtask

  // every histogram bin against the reference
  task automatic check_histogram(input string where);
    logic [31:0] data;
    int wrong = 0;
    int counted = 0;
    for (int bin = 0; bin < 256; bin++) begin
      axi_read(HISTOGRAM + 16'(4 * bin), data);
      counted += int'(data[11:0]);
      if (data[11:0] !== 12'(expected_bins[bin])) begin
        wrong++;
        fail($sformatf("%s: histogram bin %0d counts %0d, expected %0d", where, bin, data[11:0],
                       expected_bins[bin]));
      end
    end
    $display("  %s: %s, histogram holds %0d differences, %0d bins wrong", test_name, where, counted, wrong);
  endtask

  // Send the pulses of one trial with the clear meeting the second close by need at the given offset, and
  // return the offset seen.
  task automatic trial(input int offset, output int seen);
    string where;
    int first;
    logic [31:0] count;
    reset();
    for (int index = 0; index < meeting; index++) begin
      if (index > 0) wait_gap(index);
      send_descriptor(index);
    end
    check_register($sformatf("offset %0d, before the clear", offset), CNT_MERGED, 32'd1);
    wait_gap(meeting);
    clear_and_close(meeting, offset, seen);
    where = $sformatf("close %0d cycles after the clear", seen);

    // the closed record is the first since the clear
    first = closed.size() - 1;
    if (clears != 1 || closed.size() != 2) begin
      fail($sformatf("%s: %0d clears and %0d closes seen, expected 1 and 2", where, clears, closed.size()));
      return;
    end
    check_register(where, CNT_MERGED, 32'd1);
    check_record(where, 0, closed[first]);

    // the next records follow it
    for (int index = meeting + 1; index < descriptors; index++) begin
      wait_gap(index);
      send_descriptor(index);
    end
    wait_gap(descriptors);
    count = 32'(closed.size() - first);
    check_register(where, CNT_MERGED, count);
    for (int address = 0; address < int'(count); address++) check_record(where, address, closed[first + address]);
    check_histogram(where);
    check_register(where, CNT_DIFF_DROP, 32'd0);
    check_register(where, CNT_DESC, 32'(descriptors));
  endtask

  // Measure the cycles from the write's first cfg_clk slot to the clear, and from the descriptor to the
  // close, with the clear far ahead of the close.
  // Count first the merged pulses that are open when the first close by need comes.
  task automatic calibrate();
    int seen;
    int open_count = -1;
    write_latency = 0;
    close_latency = 0;
    reset();
    for (int index = 0; index < MOST_OPEN && open_count < 0; index++) begin
      if (index > 0) wait_gap(index);
      send_descriptor(index);
      for (int waited = 0; waited < CLOSE_WAIT && closed.size() == 0; waited++) @(negedge core_clk);
      if (closed.size() > 0) open_count = index;
    end
    if (open_count < 1) $fatal(1, "BENCH FAIL, no close by need within %0d descriptors", MOST_OPEN);
    meeting = open_count + 1;
    descriptors = meeting + 4;
    $display("  %s: the first close by need comes with descriptor %0d, so the clear meets the close of descriptor %0d",
             test_name, open_count, meeting);
    wait_gap(meeting);
    clear_and_close(meeting, 4 * PERIOD, seen);
    if (seen == -1000) $fatal(1, "BENCH FAIL, no clear or close to place the trials by");
    $display("  %s: clear %0d cycles after the write starts, close %0d cycles after the descriptor", test_name,
             write_latency, close_latency);
  endtask

  // Move the clear one core cycle later in each trial until it meets the close.
  task automatic test_clear_meet();
    int seen;
    bit reached = 0;
    begin_test("clear_meet");
    calibrate();
    for (int offset = EARLIEST; offset >= LATEST; offset--) begin
      $display("  %s: clear placed %0d cycles before the close", test_name, offset);
      trial(offset, seen);

      // place once more when a latency moved
      if (seen != offset && seen != -1000) begin
        $display("  %s: close came %0d cycles after the clear, placed again", test_name, seen);
        trial(offset, seen);
      end
      if (seen != offset) fail($sformatf("clear placed %0d cycles before the close came %0d cycles before it", offset, seen));
      if (seen == 0) reached = 1;
    end
    if (!reached) fail("no trial placed the clear in the cycle of the close");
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
    errors = 0;
    cycle = 0;
    case (name)
      "clear_meet": test_clear_meet();
      "all": test_clear_meet();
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

// AXI4-Lite channel order unit testbench
module axi_order_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] MERGE_GAP = 16'h000C;
  localparam logic [15:0] PRI_TOL = 16'h0018;
  localparam int AXI_LIMIT = 200;
  localparam int PAIR_LIMIT = 64;
  localparam int RANDOM_TRIALS = 200;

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
  logic [19:0]      epoch = 20'd1;
  logic [3:0][7:0]  pattern_state = '0;
  logic [3:0]       candidate_valid = '0;
  logic [3:0][15:0] candidate_interval = '0;
  logic [3:0][11:0] candidate_count = '0;
  logic [2:0]       alerts_raised = '0;
  logic [2:0]       alerts_dropped = '0;
  logic [4:0]       diff_dropped = '0;
  logic             merged_closed = 0;
  logic             closed_early = 0;
  logic             desc_taken = 0;
  logic             event_dropped = 0;
  logic [7:0]       record_address;
  logic             history_restart;
  logic             window_req;
  logic             window_history;
  logic [7:0]       window_index;
  logic [1:0]       window_word;
  logic             window_ack = 0;
  logic [31:0]      window_data = '0;

  top_regs dut (.*);

  always #0.5 core_clk = ~core_clk;

  // cfg_phase is high in every second cycle
  always @(negedge core_clk) cfg_phase <= ~cfg_phase;

  // one write and one read offered together, edges counted from the first offer
  typedef struct {
    string       label;
    int          aw_at;
    int          w_at;
    int          ar_at;
    logic [15:0] read_address;
    logic [31:0] old_gap;
    logic [31:0] new_gap;
  } trial_t;

  int          errors;
  int          test_errors;
  string       test_name;
  int          seed;
  int          open_trials;
  int          open_write_first;

  task automatic fail(input string message);
    errors++;
    test_errors++;
    if (test_errors <= 12) $error("%s: %s", test_name, message);
    else if (test_errors == 13) $display("%s: further errors of this test are counted only", test_name);
  endtask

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

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_done;
    bit data_done;
    cfg_slot();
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
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    cycles(40);
    core_reset_n = 1;
    cfg_rst_n = 1;
    cycles(9);
    core_open = 1;
    cycles(20);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    open_trials = 0;
    open_write_first = 0;
    $display("%s: start", name);
  endtask

  task automatic end_test();
    if (open_trials > 0)
      $display("  %s: %0d trials took W and AR at the same edge, the write was served first in %0d", test_name,
               open_trials, open_write_first);
    $display("%s: %s, %0d errors", test_name, (test_errors == 0) ? "PASS" : "FAIL", test_errors);
  endtask

  // Run one trial from an idle slave. Each channel's valid rises at its own cfg_clk edge and stays high
  // until its handshake. Every edge is judged against the hold rules, and the read data against the order
  // in which the slave served the two accesses.
  task automatic run_trial(input trial_t trial);
    int aw_done = -1;
    int w_done = -1;
    int ar_done = -1;
    int b_done = -1;
    int r_done = -1;
    logic [31:0] read_data = 'x;
    logic [31:0] expected_read;
    logic [31:0] old_read;
    logic [31:0] new_read;
    string where = trial.label;
    string order;
    int write_taken;
    bit write_first;
    bit order_open = 0;

    reset();
    axi_write(MERGE_GAP, trial.old_gap);
    old_read = (trial.read_address == MERGE_GAP) ? trial.old_gap : 32'd2;
    new_read = (trial.read_address == MERGE_GAP) ? trial.new_gap : 32'd2;

    s_axi_awaddr = MERGE_GAP;
    s_axi_wdata = trial.new_gap;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = trial.read_address;
    for (int edge_index = 0; edge_index < PAIR_LIMIT; edge_index++) begin
      bit aw_hold;
      bit w_hold;
      bit ar_hold;
      cfg_slot();

      // drop what was taken, raise what is due
      if (aw_done >= 0) s_axi_awvalid = 0;
      if (w_done >= 0) s_axi_wvalid = 0;
      if (ar_done >= 0) s_axi_arvalid = 0;
      if (edge_index == trial.aw_at) s_axi_awvalid = 1;
      if (edge_index == trial.w_at) s_axi_wvalid = 1;
      if (edge_index == trial.ar_at) s_axi_arvalid = 1;
      #0.1;

      if (s_axi_bvalid === 1'b1 && b_done < 0) begin
        b_done = edge_index;
        if (aw_done < 0 || w_done < 0) fail($sformatf("%s: bvalid before both AW and W were taken", where));
        if (s_axi_bresp !== 2'b00) fail($sformatf("%s: bresp %b", where, s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && r_done < 0) begin
        r_done = edge_index;
        read_data = s_axi_rdata;
        if (ar_done < 0) fail($sformatf("%s: rvalid before AR was taken", where));
        if (s_axi_rresp !== 2'b00) fail($sformatf("%s: rresp %b", where, s_axi_rresp));
      end

      // An access stays held until the edge of its answer. An AR taken with AW or W at one edge blocks
      // neither, because the slave may then serve the write first.
      aw_hold = aw_done >= 0 && b_done < 0;
      w_hold = w_done >= 0 && b_done < 0;
      ar_hold = ar_done >= 0 && r_done < 0 && ar_done != aw_done && ar_done != w_done
                && !((aw_done >= 0 && aw_done < ar_done) || (w_done >= 0 && w_done < ar_done));
      if (s_axi_awvalid && s_axi_awready === 1'b1 && aw_done < 0) begin
        aw_done = edge_index;
        if (ar_hold) fail($sformatf("%s: AW taken at edge %0d while AR is held", where, edge_index));
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1 && w_done < 0) begin
        w_done = edge_index;
        if (ar_hold) fail($sformatf("%s: W taken at edge %0d while AR is held", where, edge_index));
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1 && ar_done < 0) begin
        ar_done = edge_index;
        if (aw_hold || w_hold)
          fail($sformatf("%s: AR taken at edge %0d while %s is held", where, edge_index, aw_hold ? "AW" : "W"));
      end
      if (b_done >= 0 && r_done >= 0) break;
    end
    cfg_slot();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;

    // a hang
    if (b_done < 0 || r_done < 0) begin
      fail($sformatf("%s: hang, after %0d cfg_clk edges AW %s, W %s, AR %s, write %s, read %s", where,
                     PAIR_LIMIT, (aw_done >= 0) ? "taken" : "waiting", (w_done >= 0) ? "taken" : "waiting",
                     (ar_done >= 0) ? "taken" : "waiting", (b_done >= 0) ? "answered" : "not answered",
                     (r_done >= 0) ? "answered" : "not answered"));
      return;
    end

    // The write goes first when it was offered with the read, or when part of it was taken before AR. Taking
    // W with AR while AW still waits leaves the order open.
    write_taken = (aw_done < w_done) ? aw_done : w_done;
    write_first = b_done < r_done;
    order = write_first ? "write first" : "read first";
    if (trial.aw_at == trial.ar_at || aw_done == ar_done || write_taken < ar_done) begin
      if (!write_first) fail($sformatf("%s: the read was answered first, the write must be served first", where));
      expected_read = new_read;
    end else if (ar_done < write_taken) begin
      if (write_first) fail($sformatf("%s: the write was answered first, the read must be served first", where));
      expected_read = old_read;
    end else begin
      order_open = 1;
      open_trials++;
      if (write_first) open_write_first++;
      expected_read = write_first ? new_read : old_read;
    end
    if (read_data !== expected_read)
      fail($sformatf("%s: read of 0x%04h returned 0x%08h, expected 0x%08h (%s)", where, trial.read_address,
                     read_data, expected_read, order));
    if (b_done > PAIR_LIMIT / 2 || r_done > PAIR_LIMIT / 2)
      fail($sformatf("%s: answers at edges %0d and %0d, later than %0d", where, b_done, r_done, PAIR_LIMIT / 2));
    $display("  %s: %s, AW %0d W %0d AR %0d taken, B %0d R %0d, %s%s", test_name, where, aw_done, w_done,
             ar_done, b_done, r_done, order, order_open ? " (order open)" : "");

    // the write took effect and the other register kept its value
    check_register({where, ", read back"}, MERGE_GAP, trial.new_gap);
    check_register({where, ", read back"}, PRI_TOL, 32'd2);
  endtask

  function automatic trial_t make_trial(input string label, input int aw_at, input int w_at, input int ar_at,
                                        input logic [15:0] read_address);
    trial_t trial;
    trial.label = label;
    trial.aw_at = aw_at;
    trial.w_at = w_at;
    trial.ar_at = ar_at;
    trial.read_address = read_address;
    trial.old_gap = 32'(16'h0100 + $urandom_range(255, 0));
    trial.new_gap = 32'h0000_1234;
    return trial;
  endfunction

  // W and AR at the same edge, AW some edges later
  task automatic test_w_with_ar();
    begin_test("w_with_ar");
    run_trial(make_trial("fault text, read of PRI_TOL", 3, 0, 0, PRI_TOL));
    for (int delay = 1; delay <= 4; delay++)
      run_trial(make_trial($sformatf("AW %0d edges later, read of MERGE_GAP", delay), delay, 0, 0, MERGE_GAP));
    end_test();
  endtask

  task automatic test_w_then_ar();
    begin_test("w_then_ar");
    for (int read_delay = 1; read_delay <= 2; read_delay++)
      for (int address_delay = 1; address_delay <= 4; address_delay++)
        run_trial(make_trial($sformatf("AR %0d and AW %0d edges after W", read_delay, address_delay),
                             address_delay, 0, read_delay, MERGE_GAP));
    end_test();
  endtask

  task automatic test_ar_then_w();
    begin_test("ar_then_w");
    for (int data_delay = 1; data_delay <= 2; data_delay++)
      for (int address_delay = 1; address_delay <= 4; address_delay++)
        run_trial(make_trial($sformatf("W %0d and AW %0d edges after AR", data_delay, address_delay),
                             address_delay, data_delay, 0, MERGE_GAP));
    end_test();
  endtask

  task automatic test_aw_with_ar();
    begin_test("aw_with_ar");
    for (int data_delay = 0; data_delay <= 4; data_delay++)
      run_trial(make_trial($sformatf("W %0d edges after AW and AR", data_delay), 0, data_delay, 0, MERGE_GAP));
    run_trial(make_trial("AW, W and AR together, read of PRI_TOL", 0, 0, 0, PRI_TOL));
    end_test();
  endtask

  task automatic test_random();
    begin_test("random");
    for (int n = 0; n < RANDOM_TRIALS; n++) begin
      int aw_at = $urandom_range(4, 0);
      int w_at = $urandom_range(4, 0);
      int ar_at = $urandom_range(4, 0);
      int first = (aw_at < w_at) ? aw_at : w_at;
      trial_t trial;

      // start the trial at its first offer
      if (ar_at < first) first = ar_at;
      trial = make_trial($sformatf("trial %0d, AW %0d W %0d AR %0d", n, aw_at - first, w_at - first, ar_at - first),
                         aw_at - first, w_at - first, ar_at - first, ($urandom_range(3, 0) == 0) ? PRI_TOL : MERGE_GAP);
      trial.new_gap = 32'(16'h2000 + $urandom_range(4095, 0));
      run_trial(trial);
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
      "w_with_ar": test_w_with_ar();
      "w_then_ar": test_w_then_ar();
      "ar_then_w": test_ar_then_w();
      "aw_with_ar": test_aw_with_ar();
      "random": test_random();
      "all": begin
        test_w_with_ar();
        test_w_then_ar();
        test_ar_then_w();
        test_aw_with_ar();
        test_random();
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

// Merged pulse counter unit testbench

// preloaded counter registers, changeable with +define+
`ifndef MERGED_COUNT
`define MERGED_COUNT dut.u_cnt_merged.value
`endif
`ifndef DESC_COUNT
`define DESC_COUNT dut.u_cnt_desc.value
`endif
`ifndef ALERT_COUNT
`define ALERT_COUNT dut.u_cnt_alert.value
`endif

module merged_count_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CNT_ALERT = 16'h0020;
  localparam logic [15:0] CNT_MERGED = 16'h002C;
  localparam logic [15:0] CNT_DESC = 16'h0030;
  localparam logic [31:0] FULL = 32'hFFFF_FFFF;
  localparam int AXI_LIMIT = 200;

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

  int          errors;
  int          test_errors;
  string       test_name;
  logic [31:0] merged;
  logic [31:0] preload;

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

  // CNT_MERGED after a number of events
  function automatic logic [31:0] merged_after(input logic [31:0] value, input int amount);
    logic [32:0] sum = {1'b0, value} + 33'(amount);
    if (sum[32]) return {24'hFF_FFFF, sum[7:0]};
    return sum[31:0];
  endfunction

  function automatic logic [31:0] saturated_after(input logic [31:0] value, input int amount);
    logic [32:0] sum = {1'b0, value} + 33'(amount);
    return sum[32] ? FULL : sum[31:0];
  endfunction

  task automatic check_address(input string where);
    if (record_address !== merged[7:0])
      fail($sformatf("%s: record_address 0x%02h, expected 0x%02h (CNT_MERGED 0x%08h)", where, record_address,
                     merged[7:0], merged));
  endtask

  // one merged_closed pulse, checked at the next falling edge
  task automatic merged_pulse(input bit read_back);
    merged_closed = 1;
    @(negedge core_clk);
    merged_closed = 0;
    merged = merged_after(merged, 1);
    check_address($sformatf("after a pulse to 0x%08h", merged));
    if (read_back) check_register($sformatf("after a pulse to 0x%08h", merged), CNT_MERGED, merged);
  endtask

  // Force a counter's register in the middle of a quiet cycle and release it before the next edge. The
  // variable keeps the value until the counter's next assignment, which starts from it.
  task automatic preload_merged(input logic [31:0] value);
    @(negedge core_clk);
    preload = value;
    force `MERGED_COUNT = preload;
    #0.1;
    release `MERGED_COUNT;
    cycles(2);
    merged = value;
    if (`MERGED_COUNT !== value) $fatal(1, "preload of CNT_MERGED to 0x%08h did not hold", value);
    check_address($sformatf("preload 0x%08h", value));
    check_register($sformatf("preload 0x%08h", value), CNT_MERGED, value);
    $display("  %s: CNT_MERGED preloaded to 0x%08h, reads back", test_name, value);
  endtask

  task automatic reset();
    core_reset_n = 0;
    core_open = 0;
    cfg_rst_n = 0;
    merged_closed = 0;
    desc_taken = 0;
    alerts_raised = '0;
    cycles(40);
    core_reset_n = 1;
    cfg_rst_n = 1;
    cycles(9);
    core_open = 1;
    cycles(20);
    merged = '0;
    check_register("reset", ID, 32'h4358_4401);
    check_register("reset", CNT_MERGED, 32'd0);
    check_address("reset");
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    $display("%s: start", name);
    reset();
  endtask

  task automatic end_test();
    $display("%s: %s, %0d errors", test_name, (test_errors == 0) ? "PASS" : "FAIL", test_errors);
  endtask

  task automatic test_wrap();
    begin_test("wrap");
    preload_merged(32'hFFFF_FFF0);

    // past the full count with a read after each pulse
    for (int n = 1; n <= 40; n++) begin
      merged_pulse(1);
      if (n % 8 == 0 || n == 16) $display("  %s: %0d pulses, CNT_MERGED 0x%08h", test_name, n, merged);
    end

    // once more round the low byte
    for (int n = 41; n <= 280; n++) merged_pulse(n % 32 == 0 || (n >= 268 && n <= 276));
    $display("  %s: 280 pulses, CNT_MERGED 0x%08h", test_name, merged);
    check_register("second wrap", CNT_MERGED, merged);

    // a write still clears it
    axi_write(CNT_MERGED, 32'h0000_1234);
    merged = '0;
    cycles(4);
    check_address("cleared after the wrap");
    check_register("cleared after the wrap", CNT_MERGED, 32'd0);
    for (int n = 1; n <= 3; n++) merged_pulse(1);
    end_test();
  endtask

  task automatic test_burst();
    begin_test("burst");
    preload_merged(32'hFFFF_FFFC);

    // merged_closed high in consecutive cycles across the wrap
    merged_closed = 1;
    for (int n = 1; n <= 8; n++) begin
      @(negedge core_clk);
      merged = merged_after(merged, 1);
      check_address($sformatf("burst pulse %0d", n));
    end
    merged_closed = 0;
    cycles(2);
    check_address("after the burst");
    check_register("after the burst", CNT_MERGED, merged);
    $display("  %s: CNT_MERGED 0x%08h after 8 back-to-back pulses", test_name, merged);
    end_test();
  endtask

  // Raise merged_closed in the cycle in which the write's clear shows on history_restart, so that both are
  // taken at the same edge.
  task automatic clear_with_pulse(input string where);
    int waited = 0;
    fork
      axi_write(CNT_MERGED, 32'hFFFF_FFFF);
      begin
        @(negedge core_clk);
        while (history_restart !== 1'b1) begin
          if (++waited > 4 * AXI_LIMIT) break;
          @(negedge core_clk);
        end
        if (history_restart === 1'b1) begin
          merged_closed = 1;
          @(negedge core_clk);
          merged_closed = 0;
        end
      end
    join
    if (history_restart !== 1'b0 || waited > 4 * AXI_LIMIT) fail($sformatf("%s: no clear seen", where));
    merged = 32'd1;
    cycles(2);
    check_address(where);
    check_register(where, CNT_MERGED, merged);
    $display("  %s: %s, CNT_MERGED 0x%08h", test_name, where, merged);
  endtask

  task automatic test_clear_meet();
    begin_test("clear_meet");
    for (int n = 1; n <= 5; n++) merged_pulse(0);
    clear_with_pulse("write meets a pulse");
    merged_pulse(1);

    // the same in the wrapped range
    preload_merged(32'hFFFF_FFF8);
    for (int n = 1; n <= 12; n++) merged_pulse(0);
    check_register("before the clear", CNT_MERGED, 32'hFFFF_FF04);
    clear_with_pulse("write meets a pulse after the wrap");
    end_test();
  endtask

  task automatic test_saturate();
    logic [31:0] count;
    begin_test("saturate");

    // CNT_DESC, one per event
    @(negedge core_clk);
    preload = 32'hFFFF_FFF0;
    force `DESC_COUNT = preload;
    #0.1;
    release `DESC_COUNT;
    cycles(2);
    check_register("CNT_DESC preload", CNT_DESC, 32'hFFFF_FFF0);
    count = 32'hFFFF_FFF0;
    for (int n = 1; n <= 40; n++) begin
      desc_taken = 1;
      @(negedge core_clk);
      desc_taken = 0;
      count = saturated_after(count, 1);
      if (n % 4 == 0 || (n >= 14 && n <= 18)) check_register($sformatf("CNT_DESC after %0d", n), CNT_DESC, count);
    end
    $display("  %s: CNT_DESC 0x%08h after 40 events", test_name, count);

    // CNT_ALERT, up to 4 per cycle
    @(negedge core_clk);
    preload = 32'hFFFF_FFFD;
    force `ALERT_COUNT = preload;
    #0.1;
    release `ALERT_COUNT;
    cycles(2);
    check_register("CNT_ALERT preload", CNT_ALERT, 32'hFFFF_FFFD);
    alerts_raised = 3'd1;
    @(negedge core_clk);
    alerts_raised = 3'd4;
    @(negedge core_clk);
    alerts_raised = 3'd0;
    check_register("CNT_ALERT after 5", CNT_ALERT, FULL);
    alerts_raised = 3'd2;
    @(negedge core_clk);
    alerts_raised = 3'd0;
    check_register("CNT_ALERT after 7", CNT_ALERT, FULL);
    $display("  %s: CNT_ALERT stays at 0x%08h", test_name, FULL);

    // CNT_MERGED does not saturate
    preload_merged(32'hFFFF_FFFF);
    merged_pulse(1);
    end_test();
  endtask

  // give up on a hang
  initial begin
    #5ms;
    $fatal(1, "BENCH FAIL, watchdog");
  end

  initial begin
    automatic string name;
    if (!$value$plusargs("test=%s", name)) name = "all";
    errors = 0;
    case (name)
      "wrap": test_wrap();
      "burst": test_burst();
      "clear_meet": test_clear_meet();
      "saturate": test_saturate();
      "all": begin
        test_wrap();
        test_burst();
        test_clear_meet();
        test_saturate();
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
    end
    $fatal(1, "BENCH FAIL, %0d errors", errors);
  end

endmodule

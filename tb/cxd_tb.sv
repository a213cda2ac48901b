// Beryl-CXD top-level testbench
module cxd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABANDONED = -1;
  localparam int TIMEOUT = -2;

  // register kinds
  localparam int RO = 0;
  localparam int RW = 1;
  localparam int W1C = 2;
  localparam int COUNTER = 3;
  localparam int LIVE = 4;

  localparam int TOP_REGISTERS = 34;
  localparam int SEG_REGISTERS = 19;

  // cycles from the transfer of the last sample of a pulse to the edge at which the top's boundary register
  // samples desc_valid high, in the RTL as built
  localparam int LATENCY_ALLOWANCE = 19;
  localparam int LATENCY_LIMIT = 12;

  // ---------------------------------------------------------------- ports
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         cfg_phase = 0;
  logic         cfg_rst_n = 0;
  logic         thru_clk = 0;
  logic         thru_rst_n = 0;
  logic [3:0]   smp_valid;
  logic [3:0]   smp_ready;
  logic [95:0]  smp_data;
  logic [7:0]   smp_sub;
  logic         evt_valid;
  logic         evt_ready;
  logic [63:0]  evt_data;
  logic         dfs_valid;
  logic         dfs_ready;
  logic [63:0]  dfs_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [255:0] thru_in_data;
  logic [15:0]  thru_in_ctrl;
  logic [255:0] thru_out_data;
  logic [15:0]  thru_out_ctrl;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  cxd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_phase     (cfg_phase),
    .cfg_rst_n     (cfg_rst_n),
    .thru_clk      (thru_clk),
    .thru_rst_n    (thru_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_sub       (smp_sub),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .dfs_valid     (dfs_valid),
    .dfs_ready     (dfs_ready),
    .dfs_data      (dfs_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .thru_in_data  (thru_in_data),
    .thru_in_ctrl  (thru_in_ctrl),
    .thru_out_data (thru_out_data),
    .thru_out_ctrl (thru_out_ctrl),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- clocks
  real period_ns = 0.6944;
  real thru_period_ns = 0.8333;
  int core_cycle = 0;
  int phase_select = 0;
  bit phase_slip = 0;
  logic axi_clk = 0;
  logic axi_next = 0;

  // reset edges seen by each domain, as edge indices
  int core_low_edge = -1;
  int core_high_edge = -1;
  int cfg_cycle = 0;
  int cfg_low_edge = -1;
  int cfg_high_edge = -1;

  // core_clk outputs as they stand just before each edge, so that combinational paths have settled
  logic [3:0]   seen_smp_ready;
  logic         seen_evt_valid;
  logic [63:0]  seen_evt_data;
  logic         seen_dfs_valid;
  logic [63:0]  seen_dfs_data;
  logic         seen_awready;
  logic         seen_wready;
  logic         seen_bvalid;
  logic [1:0]   seen_bresp;
  logic         seen_arready;
  logic         seen_rvalid;
  logic [31:0]  seen_rdata;
  logic [1:0]   seen_rresp;
  logic [40:0]  seen_axi_before;

  // The bench's own 720 MHz edges are the core edges that follow a cycle with cfg_phase high. Every input
  // changes at a falling edge, and the agents judge each cycle from the values taken here before the edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      seen_smp_ready = smp_ready;
      seen_evt_valid = evt_valid;
      seen_evt_data = evt_data;
      seen_dfs_valid = dfs_valid;
      seen_dfs_data = dfs_data;
      seen_awready = s_axi_awready;
      seen_wready = s_axi_wready;
      seen_bvalid = s_axi_bvalid;
      seen_bresp = s_axi_bresp;
      seen_arready = s_axi_arready;
      seen_rvalid = s_axi_rvalid;
      seen_rdata = s_axi_rdata;
      seen_rresp = s_axi_rresp;

      // AXI outputs may change only at a cfg_clk edge
      if (!axi_clk && cfg_low_edge >= 0 && cfg_cycle > 2
          && {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, seen_bresp, seen_rdata, seen_rresp}
             !== seen_axi_before)
        error($sformatf("AXI outputs changed at core edge %0d, which is no cfg_clk edge: %h to %h", core_cycle,
                        seen_axi_before, {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, seen_bresp,
                        seen_rdata, seen_rresp}));
      seen_axi_before = {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, seen_bresp, seen_rdata,
                         seen_rresp};

      if (axi_next) u_axi.check_responses();
      axi_clk = axi_next;
      axi_next = cfg_phase;
      core_cycle++;
      if (core_rst_n === 1'b0 && (core_low_edge < 0 || core_high_edge >= core_low_edge)) core_low_edge = core_cycle;
      if (core_rst_n === 1'b1 && core_low_edge >= 0 && core_high_edge < core_low_edge) core_high_edge = core_cycle;
      if (axi_clk) begin
        cfg_cycle++;
        if (cfg_rst_n === 1'b0 && (cfg_low_edge < 0 || cfg_high_edge >= cfg_low_edge)) cfg_low_edge = cfg_cycle;
        if (cfg_rst_n === 1'b1 && cfg_low_edge >= 0 && cfg_high_edge < cfg_low_edge) cfg_high_edge = cfg_cycle;
      end
      core_clk = 1'b1;

      // drive cfg_phase high in every second cycle; a slip holds it low for one more
      #(period_ns / 2.0);
      core_clk = 1'b0;
      if (phase_slip && !cfg_phase) begin
        phase_slip = 0;
        phase_select ^= 1;
      end
      cfg_phase = ((core_cycle + phase_select) % 2) == 0;
    end
  end

  // thru_clk starts at an unrelated phase. It stands still, low, in runs that leave the pass-through alone
  // and while a case loads its registers, because each of its edges costs as much simulation time as a core edge.
  bit thru_wanted = 1;
  bit thru_on = 1;

  initial begin
    #0.2377;
    forever begin
      #(thru_period_ns / 2.0);
      if (thru_on || thru_clk) thru_clk = ~thru_clk;
    end
  end

  // ---------------------------------------------------------------- agents
  cxd_tb_axi u_axi (
    .core_clk   (core_clk),
    .axi_clk    (axi_clk),
    .cfg_rst_n  (cfg_rst_n),
    .core_cycle (core_cycle),
    .awvalid    (s_axi_awvalid),
    .awready    (seen_awready),
    .awaddr     (s_axi_awaddr),
    .wvalid     (s_axi_wvalid),
    .wready     (seen_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (seen_bvalid),
    .bready     (s_axi_bready),
    .bresp      (seen_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (seen_arready),
    .araddr     (s_axi_araddr),
    .rvalid     (seen_rvalid),
    .rready     (s_axi_rready),
    .rdata      (seen_rdata),
    .rresp      (seen_rresp)
  );

  cxd_tb_samples u_samples (
    .core_clk   (core_clk),
    .core_cycle (core_cycle),
    .smp_valid  (smp_valid),
    .smp_ready  (seen_smp_ready),
    .smp_data   (smp_data),
    .smp_sub    (smp_sub)
  );

  cxd_tb_sink u_sink (
    .core_clk   (core_clk),
    .core_cycle (core_cycle),
    .evt_valid  (seen_evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (seen_evt_data),
    .dfs_valid  (seen_dfs_valid),
    .dfs_ready  (dfs_ready),
    .dfs_data   (seen_dfs_data)
  );

  cxd_tb_thru u_thru (
    .thru_clk   (thru_clk),
    .thru_rst_n (thru_rst_n),
    .core_cycle (core_cycle),
    .in_data    (thru_in_data),
    .in_ctrl    (thru_in_ctrl),
    .out_data   (thru_out_data),
    .out_ctrl   (thru_out_ctrl)
  );

  // ---------------------------------------------------------------- errors
  int errors = 0;
  string test_name = "";
  int seed = 1;
  int watchdog_cycles = 400000;
  int max_errors = 60;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", core_cycle, text);
  endtask

  function automatic int all_errors();
    return errors + u_axi.errors + u_samples.errors + u_sink.errors + u_thru.errors;
  endfunction

  task automatic finish();
    int total;
    total = all_errors();
    $display("FIGURE cycles %0d", core_cycle);
    $display("summary: %0d AXI accesses, %0d samples, %0d events, %0d alerts, %0d pass-through words",
             u_axi.accesses, u_samples.accepted[0] + u_samples.accepted[1] + u_samples.accepted[2]
             + u_samples.accepted[3], u_sink.evt_taken, u_sink.dfs_taken, u_thru.words_checked);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // Stop a run that hangs or has failed many times over.
  initial begin
    forever begin
      repeat (1000) @(negedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish();
      end
      if (all_errors() > max_errors) finish();
    end
  end

  // ---------------------------------------------------------------- reset rules
  // While a domain is in reset and for 8 cycles after its synchronizer releases, its ports take no transfer.
  // The windows below allow one cycle either side of the three-flop synchronizer.
  initial begin
    bit in_reset;
    int cycle;
    forever begin
      @(negedge core_clk);
      cycle = core_cycle - 1;
      if (core_low_edge < 0) continue;
      in_reset = core_high_edge < core_low_edge;
      if ((in_reset && cycle >= core_low_edge + 5) || (!in_reset && cycle <= core_high_edge + 9)) begin
        if (seen_smp_ready !== 4'b0 || seen_evt_valid !== 1'b0 || seen_dfs_valid !== 1'b0)
          error($sformatf("core reset window: smp_ready %b evt_valid %b dfs_valid %b", seen_smp_ready,
                          seen_evt_valid, seen_dfs_valid));
      end
      if (!in_reset && cycle == core_high_edge + 12) u_sink.check_on = 1;
      if (in_reset) u_sink.check_on = 0;
      if (!in_reset && cycle > core_high_edge + 12 && $isunknown(seen_smp_ready))
        error($sformatf("smp_ready unknown: %b", seen_smp_ready));
    end
  end

  initial begin
    bit in_reset;
    int cycle;
    forever begin
      do @(negedge core_clk); while (!axi_clk);
      cycle = cfg_cycle - 1;
      if (cfg_low_edge < 0) continue;
      in_reset = cfg_high_edge < cfg_low_edge;
      if ((in_reset && cycle >= cfg_low_edge + 5) || (!in_reset && cycle <= cfg_high_edge + 9)) begin
        if (seen_awready !== 1'b0 || seen_wready !== 1'b0 || seen_arready !== 1'b0)
          error($sformatf("cfg reset window: awready %b wready %b arready %b", seen_awready, seen_wready,
                          seen_arready));
      end
    end
  end

  // ---------------------------------------------------------------- resets
  task automatic core_drive_point();
    @(negedge core_clk);
  endtask

  task automatic cfg_drive_point();
    do @(negedge core_clk); while (!axi_clk);
  endtask

  task automatic thru_drive_point();
    @(negedge thru_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic core_reset(input int cycles);
    core_drive_point();
    core_rst_n = 1'b0;
    u_samples.flush_request = 1;
    u_samples.core_reset_seen();
    repeat (cycles) core_drive_point();
    core_rst_n = 1'b1;

    // The channelizer restarts its subchannel order after the reset, so drop what waited through it.
    u_samples.flush_request = 1;
    u_samples.core_reset_seen();
    u_samples.ts_origin = core_cycle + 1;
    u_samples.start_cycle = core_cycle + 1;
  endtask

  task automatic cfg_reset(input int cycles);
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    repeat (cycles) cfg_drive_point();
    cfg_rst_n = 1'b1;
  endtask

  task automatic thru_reset(input int cycles);
    if (!thru_on) begin
      thru_rst_n = 1'b1;
      return;
    end
    thru_drive_point();
    thru_rst_n = 1'b0;
    repeat (cycles) thru_drive_point();
    thru_rst_n = 1'b1;
  endtask

  // Wait until every port is past its reset window.
  task automatic settle();
    while (core_rst_n !== 1'b1 || core_cycle <= core_high_edge + 14 || cfg_cycle <= cfg_high_edge + 12)
      @(negedge core_clk);
    wait_core(4);
  endtask

  task automatic reset_all(input int core_cycles, input int cfg_cycles, input int thru_cycles);
    fork
      core_reset(core_cycles);
      cfg_reset(cfg_cycles);
      thru_reset(thru_cycles);
    join
    settle();
  endtask

  // ---------------------------------------------------------------- registers
  function automatic logic [15:0] seg_address(input int seg, input int offset);
    return 16'h2000 + 16'(seg) * 16'h2000 + 16'(offset);
  endfunction

  // top register table: name, offset, reset value, writable bits, kind
  function automatic void top_register(input int index, output string name, output int offset, output logic [31:0] reset,
                              output logic [31:0] mask, output int kind);
    mask = '0;
    reset = '0;
    kind = RO;
    case (index)
      0: begin name = "ID"; offset = 'h00; reset = 32'h43584401; end
      1: begin name = "CTRL"; offset = 'h04; reset = 32'h7; mask = 32'h1F; kind = RW; end
      2: begin name = "TIMESTAMP"; offset = 'h08; kind = LIVE; end
      3: begin name = "MERGE_GAP"; offset = 'h0C; reset = 32'd8; mask = 32'hFFFF; kind = RW; end
      4: begin name = "PRI_CFG"; offset = 'h10; reset = 32'h0004_0080; mask = 32'h0FFF_01FF; kind = RW; end
      5: begin name = "PRI_EPOCH"; offset = 'h14; reset = 32'h0010_0000; mask = '1; kind = RW; end
      6: begin name = "PRI_TOL"; offset = 'h18; reset = 32'd2; mask = 32'hFFFF; kind = RW; end
      7: begin name = "STATUS"; offset = 'h1C; mask = 32'hF; kind = W1C; end
      8: begin name = "CNT_ALERT"; offset = 'h20; kind = COUNTER; end
      9: begin name = "CNT_ALERT_OVF"; offset = 'h24; kind = COUNTER; end
      10: begin name = "CNT_DIFF_DROP"; offset = 'h28; kind = COUNTER; end
      11: begin name = "CNT_MERGED"; offset = 'h2C; kind = COUNTER; end
      12: begin name = "CNT_DESC"; offset = 'h30; kind = COUNTER; end
      13: begin name = "EPOCH"; offset = 'h34; reset = 32'd1; end
      default: begin
        if (index < 30) begin
          int pattern;
          int field;
          pattern = (index - 14) / 4;
          field = (index - 14) % 4;
          offset = 'h40 + 16 * pattern + 4 * field;
          case (field)
            0: begin name = $sformatf("PAT_WIDTH%0d", pattern); mask = '1; kind = RW; end
            1: begin name = $sformatf("PAT_PRI%0d", pattern); mask = '1; kind = RW; end
            2: begin name = $sformatf("PAT_COUNT%0d", pattern); mask = 32'h8000_00FF; kind = RW; end
            default: name = $sformatf("PAT_STATE%0d", pattern);
          endcase
        end else begin
          name = $sformatf("CAND%0d", index - 30);
          offset = 'h80 + 4 * (index - 30);
        end
      end
    endcase
  endfunction

  // partition register table
  function automatic void seg_register(input int index, output string name, output int offset, output logic [31:0] reset,
                              output logic [31:0] mask, output int kind);
    mask = '0;
    reset = '0;
    kind = RO;
    case (index)
      0: begin name = "ID"; offset = 'h000; kind = LIVE; end
      1: begin name = "CTRL"; offset = 'h004; reset = 32'h7F; mask = 32'h7F; kind = RW; end
      2: begin name = "DSP"; offset = 'h008; reset = 32'h0603; mask = 32'h0707; kind = RW; end
      3: begin name = "STF"; offset = 'h00C; reset = 32'h1008; mask = 32'hFF0F; kind = RW; end
      4: begin name = "CORR_THR"; offset = 'h010; reset = 32'h2000; mask = 32'hFFFF; kind = RW; end
      5: begin name = "CORR_REF_EN"; offset = 'h014; reset = 32'h3F; mask = '1; kind = RW; end
      6: begin name = "PULSE_HI"; offset = 'h018; reset = 32'h10000; mask = 32'hFF_FFFF; kind = RW; end
      7: begin name = "PULSE_LO"; offset = 'h01C; reset = 32'h8000; mask = 32'hFF_FFFF; kind = RW; end
      8: begin name = "PULSE_MINW"; offset = 'h020; reset = 32'd1; mask = 32'hFFFF; kind = RW; end
      9: begin name = "STATUS"; offset = 'h024; mask = 32'hF; kind = W1C; end
      10: begin name = "CNT_TAG_ERR"; offset = 'h028; kind = COUNTER; end
      11: begin name = "CNT_OVERRUN"; offset = 'h02C; kind = COUNTER; end
      12: begin name = "CNT_EVT_DROP"; offset = 'h030; kind = COUNTER; end
      13: begin name = "CNT_DESC_DROP"; offset = 'h034; kind = COUNTER; end
      14: begin name = "CNT_JOBS"; offset = 'h038; kind = COUNTER; end
      15: begin name = "CNT_DEC"; offset = 'h03C; kind = COUNTER; end
      16: begin name = "CNT_SMP"; offset = 'h040; kind = COUNTER; end
      17: begin name = "PULSE_WPTR"; offset = 'h044; end
      default: begin name = "CORR_ROT"; offset = 'h048; end
    endcase
  endfunction

  function automatic int top_offset(input string name);
    string entry;
    int offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int kind;
    for (int i = 0; i < TOP_REGISTERS; i++) begin
      top_register(i, entry, offset, reset, mask, kind);
      if (entry == name) return offset;
    end
    return -1;
  endfunction

  function automatic int seg_offset(input string name);
    string entry;
    int offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int kind;
    for (int i = 0; i < SEG_REGISTERS; i++) begin
      seg_register(i, entry, offset, reset, mask, kind);
      if (entry == name) return offset;
    end
    return -1;
  endfunction

  // configuration that later steps follow
  logic [31:0] merge_gap = 8;
  int lanes = 16;
  int budget = 24;

  // Follow a write into the tracker and the case timing.
  task automatic note_write(input logic [15:0] address, input logic [31:0] data);
    int seg;
    if (address >= 16'h2000 && address < 16'hA000) begin
      seg = (int'(address) - 'h2000) / 'h2000;
      u_samples.note_write(seg, int'(address[12:0]) & 'h1FFC, data);
    end else if (address[15:2] == 14'h3) begin
      merge_gap = data & 32'hFFFF;
    end
  endtask

  task automatic forget_writes();
    merge_gap = 8;
    for (int seg = 0; seg < 4; seg++) u_samples.tracker_defaults(seg);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    int status;
    u_axi.write(address, data, 4'hF, status);
    if (status != OKAY) error($sformatf("write 0x%04h = 0x%08h answered %0d", address, data, status));
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int status;
    u_axi.read(address, data, status);
    if (status != OKAY) error($sformatf("read 0x%04h answered %0d", address, status));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) error($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Read the lane count and job budget of every partition.
  task automatic read_ids();
    logic [31:0] id;
    for (int seg = 0; seg < 4; seg++) begin
      reg_read(seg_address(seg, 'h000), id);
      if (id[31:16] !== 16'hC5D0 || id[7:0] < 6 || id[7:0] > 20 || int'(id[15:8]) != (3 * int'(id[7:0])) / 2)
        error($sformatf("partition %0d ID 0x%08h", seg, id));
      if (seg == 0) begin
        lanes = int'(id[7:0]);
        budget = int'(id[15:8]);
      end else if (int'(id[7:0]) != lanes) begin
        error($sformatf("partition %0d has %0d lanes, partition 0 has %0d", seg, id[7:0], lanes));
      end
    end
  endtask

  // ---------------------------------------------------------------- alert latency
  bit latency_on = 0;
  int latency_seen = 0;
  int latency_measured = 0;
  int latency_skipped = 0;
  int latency_worst = 0;
  int latency_last_end = -1;

  // The reference is the transfer of the last sample of the pulse; see the testbench guide for the allowance.
  initial begin
    forever begin
      @(negedge core_clk);
      if (!latency_on) begin
        latency_seen = u_sink.dfs_taken;
        continue;
      end
      while (latency_seen < u_sink.dfs_taken) begin
        int first;
        int end_cycle;
        bit alone;
        int latency;
        first = u_sink.dfs_first[latency_seen];
        u_samples.last_end(first, end_cycle, alone);
        latency = first - end_cycle;
        if (end_cycle < 0 || end_cycle == latency_last_end) begin
          latency_seen++;
          continue;
        end
        latency_last_end = end_cycle;
        if (!alone || u_sink.dfs_low_at[latency_seen] >= end_cycle) begin
          latency_skipped++;
          $display("note cycle %0d: alert %016h %0d cycles after a pulse end, not measured (%s)", core_cycle,
                   u_sink.dfs_words[latency_seen], latency, alone ? "dfs_ready was low" : "other pulse ends near");
        end else begin
          latency_measured++;
          if (latency > latency_worst) latency_worst = latency;
          if (latency > LATENCY_LIMIT + LATENCY_ALLOWANCE)
            error($sformatf("alert %016h came %0d cycles after the last sample of its pulse, limit %0d",
                            u_sink.dfs_words[latency_seen], latency, LATENCY_LIMIT + LATENCY_ALLOWANCE));
        end
        latency_seen++;
      end
    end
  end

  // ---------------------------------------------------------------- cases
  string case_root = "tests/cases";
  string case_folder;
  logic [47:0] case_regs [0:8191];
  int case_reg_count = 0;

  // Load a case from tests/cases; returns 0 when a file is missing or unterminated.
  task automatic load_case(input string name, output bit ok);
    int file;
    ok = 0;
    case_folder = {case_root, "/", name};
    $display("case %s: loading", name);

    file = $fopen({case_folder, "/regs.hex"}, "r");
    if (file == 0) begin
      error($sformatf("cannot open %s/regs.hex", case_folder));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 8192; i++) case_regs[i] = '1;
    $readmemh({case_folder, "/regs.hex"}, case_regs);
    case_reg_count = -1;
    for (int i = 0; i < 8192; i++) begin
      if (case_regs[i] === '1) begin
        case_reg_count = i;
        break;
      end
    end
    if (case_reg_count < 0) begin
      error("regs.hex has no end marker");
      return;
    end

    file = $fopen({case_folder, "/smp.hex"}, "r");
    if (file == 0) begin
      error($sformatf("cannot open %s/smp.hex", case_folder));
      return;
    end
    $fclose(file);
    for (int i = 0; i < u_samples.MAX_SLOTS; i++) u_samples.slots[i] = '1;
    $readmemh({case_folder, "/smp.hex"}, u_samples.slots);
    u_samples.slot_count = -1;
    for (int i = 0; i < u_samples.MAX_SLOTS; i++) begin
      if (u_samples.slots[i] === '1) begin
        u_samples.slot_count = i;
        break;
      end
    end
    if (u_samples.slot_count < 0) begin
      error("smp.hex has no end marker");
      return;
    end

    if (!u_sink.load(case_folder)) begin
      errors++;
      return;
    end
    file = $fopen({case_folder, "/expect_counts.txt"}, "r");
    if (file == 0) begin
      error($sformatf("cannot open %s/expect_counts.txt", case_folder));
      return;
    end
    $fclose(file);
    $display("case %s: %0d register writes, %0d slots, %0d expected words", name, case_reg_count,
             u_samples.slot_count, u_sink.expected_total());
    ok = 1;
  endtask

  // a case that enables a reference runs correlator jobs after its last slot
  bit case_jobs = 0;

  task automatic apply_case_registers();
    int failures;
    u_axi.write_list(case_regs, case_reg_count, failures);
    if (failures != 0) error($sformatf("%0d of the case's register writes failed", failures));
    case_jobs = 0;
    for (int i = 0; i < case_reg_count; i++) begin
      note_write(case_regs[i][47:32], case_regs[i][31:0]);
      if (case_regs[i][47:32] >= 16'h2000 && case_regs[i][44:32] == 13'h014 && case_regs[i][31:0] != 0) case_jobs = 1;
    end
  endtask

  // Check the counters named in expect_counts.txt; drop counters are left to the scoreboard under back-pressure.
  bit skip_drops = 0;

  task automatic check_counts();
    int file;
    string line;
    string name;
    string value_text;
    logic [31:0] expected;
    logic [31:0] seen;
    int seg;
    int offset;
    int checked;
    checked = 0;
    file = $fopen({case_folder, "/expect_counts.txt"}, "r");
    while (file != 0 && !$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if ($sscanf(line, "%s %s", name, value_text) != 2) continue;
      if (name.substr(0, 0) == "#") continue;
      name = name.toupper();
      // Parse the value by hand, because atoi stops at 2**31.
      expected = '0;
      if (value_text.len() > 2 && (value_text.substr(0, 1) == "0x" || value_text.substr(0, 1) == "0X")) begin
        expected = value_text.substr(2, value_text.len() - 1).atohex();
      end else begin
        for (int i = 0; i < value_text.len(); i++) expected = expected * 10 + 32'(value_text[i] - "0");
      end

      // a partition prefix names one segment, none means the top or the sum over segments
      seg = -1;
      if (name.len() > 5 && name.substr(0, 4) == "U_SEG") begin
        seg = name.substr(5, 5).atoi();
        name = name.substr(7, name.len() - 1);
      end else if (name.len() > 3 && name.substr(0, 2) == "SEG") begin
        seg = name.substr(3, 3).atoi();
        name = name.substr(5, name.len() - 1);
      end
      // merged history record r, word START, END, MASK or PEAK; the timestamps within 1 of the model's
      if (seg < 0 && name.len() > 6 && name.substr(0, 3) == "MREC") begin
        int split;
        int word;
        string field;
        split = 4;
        while (split < name.len() && name[split] != "_") split++;
        field = name.substr(split + 1, name.len() - 1);
        word = field == "START" ? 0 : field == "END" ? 1 : field == "MASK" ? 2 : 3;
        reg_read(16'h1000 + 16'(16 * name.substr(4, split - 1).atoi() + 4 * word), seen);
        checked++;
        if (word < 2 ? !u_sink.near(longint'(seen) - longint'(ts_base), longint'(expected), 1, 32) : seen !== expected)
          error($sformatf("merged history %s: read %0d, expected %0d%s", name, seen, expected,
                          word < 2 ? $sformatf(" + %0d", ts_base) : ""));
        continue;
      end
      if (seg < 0 && name.len() > 4 && name.substr(0, 3) == "HIST") begin
        reg_read(16'h0800 + 16'(4 * name.substr(4, name.len() - 1).atoi()), seen);
      end else if (seg < 0 && top_offset(name) >= 0) begin
        reg_read(16'(top_offset(name)), seen);
      end else if (seg_offset(name) >= 0) begin
        offset = seg_offset(name);
        if (seg >= 0) begin
          reg_read(seg_address(seg, offset), seen);
        end else begin
          seen = 0;
          for (int k = 0; k < 4; k++) begin
            logic [31:0] part;
            reg_read(seg_address(k, offset), part);
            seen += part;
          end
        end
      end else begin
        error($sformatf("expect_counts.txt names no register: %s", name));
        continue;
      end
      checked++;
      if (skip_drops && (name.len() > 4 && (name.substr(name.len() - 4, name.len() - 1) == "DROP"
                                            || name.substr(name.len() - 3, name.len() - 1) == "OVF"))) begin
        checked--;
        continue;
      end
      if (seen !== expected) error($sformatf("count %s%s: read %0d, expected %0d",
                                             seg >= 0 ? $sformatf("partition %0d ", seg) : "", name, seen, expected));
    end
    if (file != 0) $fclose(file);
    $display("counts: %0d checked", checked);
  endtask

  // Stream a loaded case from a sample period boundary and drain it. A run can start the slots a few cycles
  // into the sample period, and hold evt_ready in long stalls once the last slot is in.
  int stream_start = 0;
  int ts_base = 0;
  int stream_delay = 0;
  bit stall_drain = 0;

  task automatic stream_case(input bit with_gaps);
    int drain;
    int origin;

    // Start on a sample period boundary, counted from the edge that first takes core_rst_n high.
    origin = core_high_edge;
    ts_base = (core_cycle - origin) / 48 + 2;
    stream_start = origin + 48 * ts_base + stream_delay;
    $display("case: streaming %0d slots from cycle %0d, timestamp %0d", u_samples.slot_count, stream_start, ts_base);

    u_sink.ts_base = ts_base;
    u_sink.width_slack = with_gaps ? 1 : 0;
    u_sink.score_on = 1;
    u_samples.ts_origin = origin;
    u_samples.clear_counts();
    u_samples.gaps = with_gaps;
    u_samples.strict = !with_gaps;
    u_samples.next_slot = 0;
    u_samples.start_cycle = stream_start;
    u_samples.mode = u_samples.VECTORS;

    while (!u_samples.finished()) wait_core(48);
    u_samples.strict = 0;
    $display("case: last slot taken at cycle %0d", core_cycle);
    if (stall_drain) u_sink.evt_policy = 2;

    // let open jobs, merged pulses and the interval search finish
    drain = (int'(merge_gap) + 4) * 48 + (case_jobs ? budget * 128 + 200 : 500);
    if (case_jobs && drain < 4000) drain = 4000;
    wait_core(drain);
    u_samples.mode = u_samples.IDLE;
  endtask

  // Apply, stream and score one case after a full reset.
  task automatic run_case(input string name, input bit with_gaps);
    bit ok;
    int lost;
    int repeats;
    int extra;
    load_case(name, ok);
    if (!ok) return;
    forget_writes();
    read_ids();
    thru_on = 0;
    apply_case_registers();
    thru_on = thru_wanted;
    $display("case %s: registers written by cycle %0d", name, core_cycle);
    stream_case(with_gaps);
    u_sink.evt_policy = 0;
    wait_core(100);
    u_sink.finish_score(lost, repeats, extra);
    u_sink.score_on = 0;
    $display("case %s: %0d events and %0d alerts taken, %0d lost, %0d repeated, %0d unexpected", name,
             u_sink.evt_taken, u_sink.dfs_taken, lost, repeats, extra);
    if (!u_sink.loss_is_error) check_losses(lost, repeats, extra);
    check_counts();
  endtask

  // ---------------------------------------------------------------- throughput
  task automatic report_throughput();
    logic [31:0] jobs;
    logic [31:0] decimated;
    logic [31:0] overrun;
    longint total_jobs;
    longint total_whole;
    longint whole;
    total_jobs = 0;
    total_whole = 0;
    for (int seg = 0; seg < 4; seg++) begin
      reg_read(seg_address(seg, 'h038), jobs);
      reg_read(seg_address(seg, 'h03C), decimated);
      reg_read(seg_address(seg, 'h02C), overrun);
      whole = (longint'(decimated) / (4 * lanes)) * (4 * lanes);
      $display("partition %0d: %0d jobs, %0d decimated samples, %0d in whole batches, %0d overruns", seg, jobs,
               decimated, whole, overrun);
      if (overrun != 0) error($sformatf("partition %0d: %0d correlator overruns", seg, overrun));
      if (longint'(jobs) > (whole / (4 * lanes)) * budget)
        error($sformatf("partition %0d: %0d jobs is more than the budget of %0d batches", seg, jobs, whole / (4 * lanes)));
      total_jobs += longint'(jobs);
      total_whole += whole;
    end
    if (total_whole == 0) begin
      error("no whole correlator batch");
      return;
    end
    $display("FIGURE corr_refs_milli %0d", (total_jobs * lanes * 1000) / total_whole);
    $display("FIGURE corr_lanes %0d", lanes);
  endtask

  // ---------------------------------------------------------------- runs
  task automatic power_up(input int core_cycles, input int cfg_cycles, input int thru_cycles);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    thru_rst_n = 1'b0;
    reset_all(core_cycles, cfg_cycles, thru_cycles);
    forget_writes();
  endtask

  task automatic run_workload();
    latency_on = 1;
    run_case("workload", 0);
    report_throughput();
    latency_on = 0;
    $display("latency: %0d alerts measured, worst %0d cycles, %0d not measured", latency_measured,
             latency_worst, latency_skipped);
  endtask

  // ---------------------------------------------------------------- traffic helpers
  task automatic start_random(input bit pulses);
    u_samples.auto_pulses = pulses;
    u_samples.start_cycle = core_cycle + 1;
    u_samples.mode = u_samples.RANDOM;
  endtask

  task automatic stop_samples();
    u_samples.mode = u_samples.IDLE;
    u_samples.auto_pulses = 0;
    wait_core(60);
  endtask

  // Schedule a pulse of a number of samples in one global subchannel.
  task automatic schedule_pulse(input int subchannel, input int samples, input int level);
    u_samples.pulse_level[subchannel / 4][subchannel % 4] = level;
    u_samples.pulse_left[subchannel / 4][subchannel % 4] = samples;
  endtask

  // Wait for the next sample period that starts with subchannel 0 in every segment.
  task automatic wait_period_start();
    core_drive_point();
    while ((core_cycle - u_samples.start_cycle) % 48 != 47) core_drive_point();
  endtask

  function automatic int descriptors_total();
    return u_samples.descriptors[0] + u_samples.descriptors[1] + u_samples.descriptors[2] + u_samples.descriptors[3];
  endfunction

  // Check the sample, decimation and descriptor counters against what the bench sent.
  task automatic check_intake_counters(input string when);
    for (int seg = 0; seg < 4; seg++) begin
      reg_expect(seg_address(seg, 'h040), 32'(u_samples.accepted[seg]), $sformatf("%s: partition %0d CNT_SMP", when, seg));
      reg_expect(seg_address(seg, 'h03C), 32'(u_samples.decimated(seg)), $sformatf("%s: partition %0d CNT_DEC", when, seg));
    end
    reg_expect(16'h0030, 32'(descriptors_total()), $sformatf("%s: CNT_DESC", when));
  endtask

  // Write a random value to a random writable register, and remember it.
  logic [31:0] shadow_top [TOP_REGISTERS];
  logic [31:0] shadow_seg [4][SEG_REGISTERS];

  task automatic reset_shadows();
    string name;
    int offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int kind;
    for (int i = 0; i < TOP_REGISTERS; i++) begin
      top_register(i, name, offset, reset, mask, kind);
      shadow_top[i] = reset;
    end
    for (int i = 0; i < SEG_REGISTERS; i++) begin
      seg_register(i, name, offset, reset, mask, kind);
      for (int seg = 0; seg < 4; seg++) shadow_seg[seg][i] = reset;
    end
  endtask

  // Enable no reference, so that random samples run no job on taps that were never written.
  task automatic quiet_correlator();
    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h014), 32'h0);
      shadow_seg[seg][5] = 32'h0;
    end
  endtask

  task automatic random_writes(input int count);
    string name;
    int offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int kind;
    int index;
    int seg;
    logic [31:0] value;
    for (int n = 0; n < count; n++) begin
      value = u_samples.random32();
      if (u_samples.random32() % 3 == 0) begin
        do begin
          index = int'(u_samples.random32() % TOP_REGISTERS);
          top_register(index, name, offset, reset, mask, kind);
        end while (kind != RW);
        reg_write(16'(offset), value);
        shadow_top[index] = value & mask;
      end else begin
        seg = int'(u_samples.random32() % 4);
        do begin
          index = int'(u_samples.random32() % SEG_REGISTERS);
          seg_register(index, name, offset, reset, mask, kind);
        end while (kind != RW);
        // keep the intake on so that traffic goes on, and the correlator off
        if (offset == 'h004) value[0] = 1'b1;
        if (offset == 'h014) value = 32'h0;
        reg_write(seg_address(seg, offset), value);
        shadow_seg[seg][index] = value & mask;
      end
    end
  endtask

  // Read back every writable register against the shadows.
  task automatic check_shadows(input string when);
    string name;
    int offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int kind;
    for (int i = 0; i < TOP_REGISTERS; i++) begin
      top_register(i, name, offset, reset, mask, kind);
      if (kind == RW) reg_expect(16'(offset), shadow_top[i], {when, ": ", name});
    end
    for (int seg = 0; seg < 4; seg++) begin
      for (int i = 0; i < SEG_REGISTERS; i++) begin
        seg_register(i, name, offset, reset, mask, kind);
        if (kind == RW) reg_expect(seg_address(seg, offset), shadow_seg[seg][i], $sformatf("%s: partition %0d %s", when, seg, name));
      end
    end
  endtask

  // Check the values that a core reset leaves, apart from the writable registers.
  task automatic check_core_reset_state(input string when);
    reg_expect(16'h0000, 32'h43584401, {when, ": ID"});
    reg_expect(16'h001C, 32'h0, {when, ": STATUS"});
    reg_expect(16'h0034, 32'h1, {when, ": EPOCH"});
    for (int i = 8; i <= 12; i++) begin
      string name;
      int offset;
      logic [31:0] reset;
      logic [31:0] mask;
      int kind;
      top_register(i, name, offset, reset, mask, kind);
      reg_expect(16'(offset), 32'h0, {when, ": ", name});
    end
    for (int i = 0; i < 4; i++) reg_expect(16'h0080 + 16'(4 * i), 32'h0, $sformatf("%s: CAND%0d", when, i));
    for (int seg = 0; seg < 4; seg++) begin
      reg_expect(seg_address(seg, 'h024), 32'h0, $sformatf("%s: partition %0d STATUS", when, seg));
      reg_expect(seg_address(seg, 'h048), 32'h0, $sformatf("%s: partition %0d CORR_ROT", when, seg));
      reg_expect(seg_address(seg, 'h044), 32'h0, $sformatf("%s: partition %0d PULSE_WPTR", when, seg));
    end
  endtask

  // Bins 0 to 15, where the cases count, and every step-th bin above read count 0 and tag 0 once the clear
  // after a core reset is done.
  task automatic check_histogram_clear(input string when, input int step);
    logic [31:0] value;
    int dirty;
    int read;
    dirty = 0;
    read = 0;
    for (int bin = 0; bin < 256; bin += bin < 16 ? 1 : step) begin
      reg_read(16'h0800 + 16'(4 * bin), value);
      read++;
      if (value !== 32'h0) begin
        dirty++;
        if (dirty <= 3) error($sformatf("%s: histogram bin %0d reads 0x%08h", when, bin, value));
      end
    end
    $display("%s: %0d histogram bins read, %0d not clear", when, read, dirty);
  endtask

  // ---------------------------------------------------------------- backpressure
  task automatic run_backpressure();
    int lost;
    int repeats;
    int extra;
    logic [31:0] value;
    logic [31:0] last [4];
    bit streaming;
    bit ok;
    string name;

    if (!$value$plusargs("case=%s", name)) name = "histogram";
    power_up(64, 16, 16);

    u_sink.evt_policy = 1;
    u_sink.dfs_policy = 1;
    u_sink.loss_is_error = 0;
    u_axi.random_timing = 1;
    skip_drops = 1;
    load_case(name, ok);
    if (!ok) return;
    read_ids();
    thru_on = 0;
    apply_case_registers();
    thru_on = thru_wanted;
    for (int seg = 0; seg < 4; seg++) last[seg] = 0;

    // read counters through AXI while the case streams
    streaming = 1;
    fork
      begin
        stream_case(1);
        streaming = 0;
      end
      begin
        wait_core(2000);
        while (streaming && !u_samples.finished()) begin
          int seg;
          seg = int'(u_samples.random32() % 4);
          reg_read(seg_address(seg, 'h040), value);
          if (value < last[seg]) error($sformatf("partition %0d CNT_SMP went back from %0d to %0d", seg, last[seg], value));
          last[seg] = value;
          wait_core(300 + int'(u_samples.random32() % 700));
        end
      end
    join

    u_sink.evt_policy = 0;
    wait_core(200);
    u_sink.finish_score(lost, repeats, extra);
    u_sink.score_on = 0;
    check_losses(lost, repeats, extra);
    check_counts();
  endtask

  // Under back-pressure every word lost must be one that a counter says was dropped.
  task automatic check_losses(input int lost, input int repeats, input int extra);
    logic [31:0] value;
    logic [31:0] drops;
    drops = 0;
    for (int seg = 0; seg < 4; seg++) begin
      reg_read(seg_address(seg, 'h030), value);
      drops += value;
    end
    reg_read(16'h0024, value);
    drops += value;
    reg_read(16'h001C, value);
    $display("back-pressure: %0d events and %0d alerts taken, %0d lost, %0d repeated, %0d unexpected, %0d dropped and counted",
             u_sink.evt_taken, u_sink.dfs_taken, lost, repeats, extra, drops);
    $display("back-pressure: evt_valid waited %0d cycles, dfs_valid %0d cycles, top STATUS 0x%08h", u_sink.evt_stall_cycles,
             u_sink.dfs_stall_cycles, value);
    if (repeats != 0 || extra != 0) error($sformatf("%0d repeated and %0d unexpected words", repeats, extra));
    if (value[3] == 1'b0 && lost != int'(drops))
      error($sformatf("%0d words lost but %0d counted as dropped", lost, drops));
    if (value[3] == 1'b1 && lost < int'(drops))
      error($sformatf("%0d words lost but %0d counted as dropped, with drops at the top", lost, drops));
  endtask

  // ---------------------------------------------------------------- resets alone
  task automatic run_resets();
    logic [31:0] value;
    int status;
    int mark;
    int events;
    int release_edge;

    watchdog_cycles = 200000;
    power_up(64, 16, 16);
    read_ids();
    quiet_correlator();
    reset_shadows();

    // Give the configuration and the reference RAM values that differ from reset.
    reg_write(16'h000C, 32'd12);
    reg_write(16'h0040, 32'h0020_0004);
    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h020), 32'd2);
      for (int lane = 0; lane < 4; lane++)
        reg_write(seg_address(seg, 'h1000 + 16 * 37 + 4 * lane), 32'hC0DE_0000 + 32'(16 * seg + lane));
    end

    // traffic on every port
    u_sink.evt_policy = 1;
    start_random(1);
    u_samples.strict = 1;
    wait_core(3000);
    events = u_sink.evt_taken;
    if (events == 0) error("no event before the resets");
    $display("resets: %0d events before the resets", events);

    // pass-through reset alone; the core side must not notice
    $display("resets: thru reset alone at cycle %0d", core_cycle);
    mark = u_thru.words_checked;
    thru_reset(12);
    wait_core(60);
    if (u_thru.first_pass < 0) error("no pass-through word after the thru reset");
    else $display("resets: first pass-through word %0d thru cycles after release", u_thru.first_pass);
    reg_expect(16'h000C, 32'd12, "after thru reset: MERGE_GAP");

    // configuration reset alone while a partition write is waiting
    $display("resets: cfg reset alone at cycle %0d", core_cycle);
    mark = u_axi.aw_cycle;
    fork
      u_axi.write(seg_address(2, 'h010), 32'h0000_1234, 4'hF, status);
      begin
        while (u_axi.aw_cycle == mark) core_drive_point();
        cfg_reset(10);
      end
    join
    if (status != ABANDONED && status != OKAY) error($sformatf("write under cfg reset answered %0d", status));

    // a read offered in the first cycle after the cfg reset
    reg_expect(16'h000C, 32'd12, "first access after cfg reset: MERGE_GAP");
    reg_read(seg_address(2, 'h010), value);
    if (status == OKAY ? value !== 32'h1234 : !(value === 32'h1234 || value === 32'h2000))
      error($sformatf("after cfg reset: partition 2 CORR_THR 0x%08h with write status %0d", value, status));
    for (int seg = 0; seg < 4; seg++) reg_expect(seg_address(seg, 'h020), 32'd2, "after cfg reset: PULSE_MINW");
    reg_expect(16'h0040, 32'h0020_0004, "after cfg reset: PAT_WIDTH0");
    if (u_sink.evt_taken == events) error("events stopped across the cfg reset");

    // core reset alone while a partition read is waiting on the core side
    $display("resets: core reset alone at cycle %0d", core_cycle);
    mark = u_axi.ar_cycle;
    u_samples.strict = 0;
    fork
      begin
        u_axi.read(seg_address(1, 'h020), value, status);
        if (status != SLVERR)
          error($sformatf("read waiting on the core side across a core reset answered %0d, data 0x%08h", status, value));

        // The slave answers these two itself, so they complete while the core side is in reset.
        u_axi.read(16'hA000, value, status);
        if (core_rst_n !== 1'b0 || status != SLVERR || value !== 32'h0)
          error($sformatf("read of 0xA000 during core reset answered %0d with 0x%08h", status, value));
        u_axi.write(16'h000C, 32'h0, 4'h3, status);
        if (core_rst_n !== 1'b0 || status != SLVERR)
          error($sformatf("partial write during core reset answered %0d", status));
      end
      begin
        while (u_axi.ar_cycle == mark) core_drive_point();
        u_samples.auto_pulses = 0;
        core_reset(64);
        release_edge = core_cycle + 1;
        u_samples.clear_counts();
      end
    join

    // first cycle after the core reset: the sample player offers at once, and an AXI read follows
    u_axi.read(seg_address(0, 'h004), value, status);
    if (!(status == SLVERR || (status == OKAY && value === 32'h7F)))
      error($sformatf("first read after core reset answered %0d with 0x%08h", status, value));
    settle();
    for (int seg = 0; seg < 4; seg++) begin
      if (u_samples.first_accept[seg] < release_edge + 10 || u_samples.first_accept[seg] > release_edge + 14)
        error($sformatf("partition %0d: first sample after core reset taken %0d cycles after release", seg,
                        u_samples.first_accept[seg] - release_edge));
    end
    check_shadows("after core reset");
    check_core_reset_state("after core reset");
    for (int seg = 0; seg < 4; seg++)
      for (int lane = 0; lane < 4; lane++)
        reg_expect(seg_address(seg, 'h1000 + 16 * 37 + 4 * lane), 32'hC0DE_0000 + 32'(16 * seg + lane),
                   "reference RAM across core reset");
    reg_read(16'h0008, value);
    if (int'(value) > (core_cycle - release_edge) / 48 + 1 || int'(value) + 3 < (core_cycle - release_edge) / 48)
      error($sformatf("TIMESTAMP %0d, %0d cycles after core reset", value, core_cycle - release_edge));
    while (core_cycle < release_edge + 300) core_drive_point();
    check_histogram_clear("after core reset", 3);

    // traffic goes on, and the counters follow it
    quiet_correlator();
    events = u_sink.evt_taken;
    u_samples.auto_pulses = 1;
    wait_core(3000);
    stop_samples();
    wait_core(600);
    if (u_sink.evt_taken == events) error("no event after the core reset");
    check_intake_counters("after core reset");
  endtask

  // ---------------------------------------------------------------- minimum resets
  // Sweep a reset over every cycle of a partition access, then check its answer and what follows.
  task automatic sweep_access(input int kind, input bit write);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int status;
    int mark;
    int span;
    string label;

    label = kind == 0 ? "core" : kind == 1 ? "cfg" : "core and cfg";
    u_axi.read(seg_address(1, 'h020), value, status);
    span = (u_axi.resp_cycle - u_axi.ar_cycle) + 4;
    $display("sweep: %s reset over a partition %s, %0d offsets", label, write ? "write" : "read", span + 1);

    for (int offset = 0; offset <= span; offset++) begin
      old_value = 32'(16'h100 + offset);
      new_value = 32'(16'h200 + offset);
      reg_write(seg_address(1, 'h020), old_value);
      mark = write ? u_axi.aw_cycle : u_axi.ar_cycle;
      fork
        begin
          if (write) u_axi.write(seg_address(1, 'h020), new_value, 4'hF, status);
          else u_axi.read(seg_address(1, 'h020), value, status);
        end
        begin
          if (write) while (u_axi.aw_cycle == mark) core_drive_point();
          else while (u_axi.ar_cycle == mark) core_drive_point();
          repeat (offset) core_drive_point();
          case (kind)
            0: core_reset(32);
            1: cfg_reset(8);
            default: fork
              core_reset(32);
              cfg_reset(8);
            join
          endcase
        end
      join
      settle();

      // allowed answers: a core reset ends a waiting access with SLVERR, a cfg reset abandons it
      if (status == TIMEOUT || (kind == 0 && status == ABANDONED) || (kind == 1 && status == SLVERR)
          || (status == OKAY && !write && value !== old_value))
        error($sformatf("%s reset %0d cycles into a %s: answer %0d, data 0x%08h", label, offset,
                        write ? "write" : "read", status, value));
      reg_read(seg_address(1, 'h020), value);
      if (kind != 1) begin
        if (value !== 32'd1) error($sformatf("%s reset %0d cycles into a %s: PULSE_MINW 0x%08h after reset", label,
                                             offset, write ? "write" : "read", value));
      end else if (write ? (status == OKAY ? value !== new_value : !(value === old_value || value === new_value))
                         : value !== old_value) begin
        error($sformatf("cfg reset %0d cycles into a %s answered %0d: PULSE_MINW 0x%08h", offset,
                        write ? "write" : "read", status, value));
      end

      // later accesses get their own answers
      reg_expect(seg_address(3, 'h000), {16'hC5D0, 8'(budget), 8'(lanes)}, "access after a swept reset: partition 3 ID");
      reg_expect(16'h0000, 32'h43584401, "access after a swept reset: ID");
      reg_expect(seg_address(0, 'h008), 32'h0603, "access after a swept reset: partition 0 DSP");
    end
  endtask

  task automatic run_reset_min();
    watchdog_cycles = 300000;

    // minimum resets together from the start state
    power_up(32, 8, 8);
    read_ids();
    reset_shadows();
    check_shadows("after minimum power-up reset");
    check_core_reset_state("after minimum power-up reset");
    check_histogram_clear("after minimum power-up reset", 7);

    // each reset alone at its minimum from a random state
    quiet_correlator();
    random_writes(24);
    start_random(1);
    wait_core(1500);
    $display("reset_min: core reset alone at cycle %0d", core_cycle);
    u_samples.auto_pulses = 0;
    core_reset(32);
    settle();
    reset_shadows();
    check_shadows("after minimum core reset");
    check_core_reset_state("after minimum core reset");
    check_histogram_clear("after minimum core reset", 5);

    u_samples.auto_pulses = 1;
    quiet_correlator();
    random_writes(24);
    wait_core(500);
    $display("reset_min: cfg reset alone at cycle %0d", core_cycle);
    cfg_reset(8);
    settle();
    check_shadows("after minimum cfg reset");

    $display("reset_min: thru reset alone at cycle %0d", core_cycle);
    thru_reset(8);
    wait_core(40);
    if (u_thru.first_pass < 0) error("no pass-through word after the minimum thru reset");

    random_writes(24);
    wait_core(500);
    $display("reset_min: all resets together at cycle %0d", core_cycle);
    u_samples.auto_pulses = 0;
    reset_all(32, 8, 8);
    reset_shadows();
    check_shadows("after minimum resets together");
    check_core_reset_state("after minimum resets together");
    stop_samples();

    // resets swept over a transfer between cfg_clk and core_clk
    sweep_access(0, 0);
    sweep_access(1, 0);
    sweep_access(2, 0);
    sweep_access(0, 1);
    sweep_access(1, 1);
  endtask

  // ---------------------------------------------------------------- cfg_phase
  task automatic run_cfg_phase();
    string name;
    int offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int kind;
    int index;
    int seg;
    logic [31:0] value;
    logic [31:0] data;
    int write_status;
    int read_status;
    bit write_first;

    watchdog_cycles = 100000;
    for (int pass = 0; pass < 2; pass++) begin
      // Hold every reset and let cfg_phase skip one high cycle, so the gate starts in the other phase.
      if (pass == 1) begin
        core_drive_point();
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        thru_rst_n = 1'b0;
        phase_slip = 1;
        wait_core(8);
      end
      power_up(64, 16, 16);
      $display("cfg_phase: pass %0d, core reset released at cycle %0d, cfg_phase high in %s cycles", pass,
               core_high_edge, phase_select == 0 ? "even" : "odd");
      u_axi.random_timing = 1;
      read_ids();
      for (int n = 0; n < 40; n++) begin
        value = u_samples.random32();
        if (n % 2 == 0) begin
          do begin
            index = int'(u_samples.random32() % TOP_REGISTERS);
            top_register(index, name, offset, reset, mask, kind);
          end while (kind != RW);
          reg_write(16'(offset), value);
          reg_expect(16'(offset), value & mask, $sformatf("phase %0d: %s", pass, name));
        end else begin
          seg = int'(u_samples.random32() % 4);
          do begin
            index = int'(u_samples.random32() % SEG_REGISTERS);
            seg_register(index, name, offset, reset, mask, kind);
          end while (kind != RW);
          reg_write(seg_address(seg, offset), value);
          reg_expect(seg_address(seg, offset), value & mask, $sformatf("phase %0d: partition %0d %s", pass, seg, name));
        end
      end
      u_axi.write_and_read(seg_address(3, 'h010), 32'h0000_4321, seg_address(3, 'h010), data, write_status,
                           read_status, write_first);
      if (write_status != OKAY || read_status != OKAY || !write_first || data !== 32'h4321)
        error($sformatf("phase %0d: write and read together answered %0d/%0d, write first %0d, data 0x%08h", pass,
                        write_status, read_status, write_first, data));
      u_axi.random_timing = 0;
    end
  endtask

  // ---------------------------------------------------------------- AXI
  // Check the reset value of every register in both tables.
  task automatic check_reset_values(input string when);
    string name;
    int offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int kind;
    for (int i = 0; i < TOP_REGISTERS; i++) begin
      top_register(i, name, offset, reset, mask, kind);
      if (kind != LIVE) reg_expect(16'(offset), reset, {when, ": ", name});
    end
    for (int seg = 0; seg < 4; seg++) begin
      for (int i = 0; i < SEG_REGISTERS; i++) begin
        seg_register(i, name, offset, reset, mask, kind);
        if (kind != LIVE) reg_expect(seg_address(seg, offset), reset, $sformatf("%s: partition %0d %s", when, seg, name));
      end
    end
  endtask

  // Write patterns to one register and read them back through its mask.
  task automatic check_register_access(input logic [15:0] address, input string name, input logic [31:0] reset,
                                       input logic [31:0] mask, input int kind);
    logic [31:0] patterns [3];
    patterns[0] = '1;
    patterns[1] = 32'h5A5A_A5A5;
    patterns[2] = '0;
    if (kind == RW) begin
      for (int i = 0; i < 3; i++) begin
        reg_write(address, patterns[i]);
        reg_expect(address, patterns[i] & mask, $sformatf("%s after writing 0x%08h", name, patterns[i]));
      end
      reg_write(address, reset);
    end else if (kind == RO) begin
      reg_write(address, ~reset);
      reg_expect(address, reset, {name, " after a write to a read-only register"});
    end
  endtask

  function automatic logic [31:0] ram_pattern(input int seg, input int word, input int lane);
    return {8'(seg + 1), 8'(word), 8'(lane + 16), 8'(word ^ 8'h5A)};
  endfunction

  // Write a reference RAM word lane by lane, then change one lane and read all four back.
  task automatic check_reference_word(input int seg, input int word, input int limit);
    logic [15:0] base;
    logic [31:0] value;
    int latency;
    base = seg_address(seg, 'h1000 + 16 * word);
    for (int lane = 0; lane < 4; lane++) reg_write(base + 16'(4 * lane), ram_pattern(seg, word, lane));
    reg_write(base + 16'd8, ~ram_pattern(seg, word, 2));
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(base + 16'(4 * lane), value);
      latency = u_axi.resp_cycle - u_axi.ar_cycle;
      if (value !== (lane == 2 ? ~ram_pattern(seg, word, 2) : ram_pattern(seg, word, lane)))
        error($sformatf("partition %0d reference word %0d lane %0d reads 0x%08h", seg, word, lane, value));
      if (limit > 0 && latency > limit)
        error($sformatf("partition %0d reference RAM read took %0d cycles, limit %0d", seg, latency, limit));
    end
  endtask

  // Read back a word that check_reference_word wrote.
  task automatic expect_reference_word(input int seg, input int word, input string when);
    for (int lane = 0; lane < 4; lane++)
      reg_expect(seg_address(seg, 'h1000 + 16 * word + 4 * lane),
                 lane == 2 ? ~ram_pattern(seg, word, 2) : ram_pattern(seg, word, lane),
                 $sformatf("%s: partition %0d reference word %0d lane %0d", when, seg, word, lane));
  endtask

  // Sweep a pulse history read over the cycle in which hardware writes the entry.
  task automatic sweep_pulse_history();
    logic [31:0] old_word;
    logic [31:0] seen;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] pointer;
    logic [31:0] first_pointer;
    int call_delay;
    int plan;
    int end_edge;
    int status;
    int old_seen;
    int new_seen;

    reg_write(seg_address(0, 'h008), 32'h0600);
    u_samples.flush_request = 1;
    wait_core(4);

    // calibrate the delay from a call to the address handshake on an idle bus
    cfg_drive_point();
    plan = core_cycle;
    u_axi.read(seg_address(0, 'h044), first_pointer, status);
    call_delay = u_axi.ar_cycle - plan;
    old_seen = 0;
    new_seen = 0;

    for (int offset = 0; offset <= 24; offset++) begin
      reg_read(seg_address(0, 'h044), pointer);
      reg_read(seg_address(0, 'h800 + 8 * int'(pointer[7:0])), old_word);

      // one pulse of one sample in subchannel 1, ended by the next sample of that subchannel
      cfg_drive_point();
      plan = core_cycle + 20;
      for (int n = 0; n < 8; n++) begin
        int sub;
        int level;
        sub = n % 4;
        level = n == 1 ? 600 : 3;
        u_samples.push(0, {sub[1:0], 12'(level), 12'(level)}, plan + 12 * n);
      end
      end_edge = plan + 12 * 5 + 1;

      // call so that the address handshake lands offset cycles after the end sample
      do cfg_drive_point(); while (core_cycle + call_delay < end_edge + offset);
      u_axi.read(seg_address(0, 'h800 + 8 * int'(pointer[7:0])), seen, status);
      wait_core(40);
      reg_read(seg_address(0, 'h800 + 8 * int'(pointer[7:0])), low);
      reg_read(seg_address(0, 'h804 + 8 * int'(pointer[7:0])), high);

      if (seen === low) new_seen++;
      else if (seen === old_word) old_seen++;
      else error($sformatf("pulse history read %0d cycles after the end sample: 0x%08h, neither 0x%08h nor 0x%08h",
                           offset, seen, old_word, low));
      if (low[31:16] !== 16'(u_samples.last_width) || low[15:4] !== 12'(u_samples.last_peak >> 12) || low[3:2] !== 2'd0
          || low[1:0] !== 2'd1)
        error($sformatf("pulse history entry 0x%08h, expected width %0d, peak 0x%03h, subchannel 1", low,
                        u_samples.last_width, u_samples.last_peak >> 12));
      if (int'(high) > u_samples.last_start + 1 || int'(high) + 1 < u_samples.last_start)
        error($sformatf("pulse history start %0d, expected %0d within 1", high, u_samples.last_start));
    end
    $display("pulse history sweep: %0d reads saw the old entry, %0d the new one", old_seen, new_seen);
    if (old_seen == 0 || new_seen == 0) error("pulse history sweep did not cross the hardware write");
    reg_expect(seg_address(0, 'h044), (first_pointer + 32'd25) & 32'hFF, "PULSE_WPTR after the sweep");
    reg_write(seg_address(0, 'h008), 32'h0603);

    // let the merged pulses of the sweep close
    wait_core((int'(merge_gap) + 4) * 48);
  endtask

  // Sweep a clearing write over the cycle of a tag error, for a counter and for its flag.
  task automatic sweep_clear(input bit flag, output int step);
    logic [15:0] address;
    logic [31:0] value;
    int call_delay;
    int plan;
    int status;
    int previous;

    address = seg_address(3, flag ? 'h024 : 'h028);
    cfg_drive_point();
    plan = core_cycle;
    u_axi.write(address, flag ? 32'h1 : 32'h0, 4'hF, status);
    call_delay = u_axi.aw_cycle - plan;
    step = 99;
    previous = 1;

    for (int offset = -10; offset <= 10; offset++) begin
      reg_write(seg_address(3, 'h024), 32'hF);
      reg_write(seg_address(3, 'h028), 32'h0);

      // the tag error is taken offset cycles before the address handshake
      cfg_drive_point();
      plan = core_cycle + 40;
      u_samples.push(3, {u_samples.wrong_tag(3), 12'd5, 12'd5}, plan + call_delay - offset - 1);
      while (core_cycle < plan) cfg_drive_point();
      u_axi.write(address, flag ? 32'h1 : 32'h0, 4'hF, status);
      if (u_axi.aw_cycle != plan + call_delay) $display("note: clearing write taken at %0d, planned %0d", u_axi.aw_cycle,
                                                        plan + call_delay);
      wait_core(60);
      reg_read(address, value);
      value = flag ? 32'(value[0]) : value;
      if (value > 1) error($sformatf("%s reads %0d after one tag error", flag ? "STATUS" : "CNT_TAG_ERR", value));
      if (int'(value) > previous) error($sformatf("%s set again at offset %0d after clearing at a smaller one",
                                                  flag ? "STATUS" : "CNT_TAG_ERR", offset));
      if (int'(value) < previous && step == 99) step = offset;
      previous = int'(value);
    end
    if (previous != 0 || step == 99 || step == -10)
      error($sformatf("%s sweep did not cross the tag error", flag ? "STATUS" : "CNT_TAG_ERR"));
  endtask

  // Offer one sample period in every segment, in the tag order that each expects, with samples {I, Q} given
  // by subchannel.
  task automatic offer_period_each(input logic [23:0] values [4][4]);
    int sub;
    int first [4];
    for (int seg = 0; seg < 4; seg++) first[seg] = u_samples.tag_follow[seg];
    for (int slot = 0; slot < 4; slot++) begin
      for (int seg = 0; seg < 4; seg++) begin
        sub = (first[seg] + slot) % 4;
        u_samples.push(seg, {2'(sub), values[seg][sub]}, core_cycle + 2);
      end
      wait_core(12);
    end
  endtask

  task automatic offer_period(input logic [23:0] values [4]);
    logic [23:0] every [4][4];
    for (int seg = 0; seg < 4; seg++) every[seg] = values;
    offer_period_each(every);
  endtask

  task automatic threshold_period(input logic [11:0] i_value, input logic [11:0] q_value);
    logic [23:0] values [4];
    values = '{24'd0, {i_value, q_value}, 24'd0, 24'd0};
    offer_period(values);
  endtask

  // With ENV_SHIFT = 0 the envelope equals each sample's power, so a pulse must start on an envelope equal to
  // PULSE_HI (500^2 + 1^2) but not one below it (300^2 + 400^2), and must go on through an envelope equal to
  // PULSE_LO. The runs of three samples give descriptors only at their full width.
  task automatic check_envelope_thresholds();
    logic [31:0] counted_before;
    logic [31:0] counted_after;
    int descriptors_before;
    int events_before;

    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h008), 32'h0600);
      reg_write(seg_address(seg, 'h018), 32'd250001);
      reg_write(seg_address(seg, 'h01C), 32'd250000);
      reg_write(seg_address(seg, 'h020), 32'd3);
    end
    reg_read(16'h0030, counted_before);
    descriptors_before = descriptors_total();
    events_before = u_sink.evt_by_type[3];

    // just below PULSE_HI for three samples, after a zero envelope
    wait_core(24);
    threshold_period(12'd0, 12'd0);
    repeat (3) threshold_period(12'd300, 12'd400);
    threshold_period(12'd0, 12'd0);

    // PULSE_HI, then PULSE_LO twice, after a zero envelope
    threshold_period(12'd500, 12'd1);
    repeat (2) threshold_period(12'd300, 12'd400);
    threshold_period(12'd0, 12'd0);
    threshold_period(12'd0, 12'd0);
    wait_core(200);

    reg_read(16'h0030, counted_after);
    $display("thresholds: %0d descriptors expected, %0d counted", descriptors_total() - descriptors_before,
             counted_after - counted_before);
    if (descriptors_total() - descriptors_before != 4)
      error($sformatf("tracker found %0d pulses at the thresholds, expected 4", descriptors_total() - descriptors_before));
    if (int'(counted_after - counted_before) != descriptors_total() - descriptors_before)
      error($sformatf("CNT_DESC counted %0d pulses at the thresholds, expected %0d", counted_after - counted_before,
                      descriptors_total() - descriptors_before));
    if (u_sink.evt_by_type[3] - events_before != descriptors_total() - descriptors_before)
      error($sformatf("%0d PULSE events for %0d pulses at the thresholds", u_sink.evt_by_type[3] - events_before,
                      descriptors_total() - descriptors_before));
    if (u_samples.last_width != 3)
      error($sformatf("pulse from PULSE_HI through PULSE_LO is %0d wide, expected 3", u_samples.last_width));

    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h008), 32'h0603);
      reg_write(seg_address(seg, 'h018), 32'h10000);
      reg_write(seg_address(seg, 'h01C), 32'h8000);
      reg_write(seg_address(seg, 'h020), 32'd1);
    end
  endtask

  localparam int BANDWIDTH_TRACE = 190;

  // Fill the whole pulse history of every partition with one-sample pulses of known peaks, then read entry 0
  // and the entries 2^b, each of which differs from entry 0 in one address bit. In each of four phases the sink
  // first holds evt_ready low until the event queues are full, then takes one event in 8 cycles, less than the
  // 8 pulses of every 48 cycles, so the queues stay full and drop while their read pointers move on. With the
  // current RTL they move 4 words at a time, so the phases start from delivered counts one apart modulo 4, and
  // every entry of every queue is at the head of a full queue at some time.
  task automatic check_pulse_history_fill();
    logic [31:0] first [4];
    logic [31:0] low;
    logic [31:0] high;
    logic [61:0] expected;
    logic [23:0] values [4];
    int logged_before [4];
    int loud;
    int total;
    int entry;
    int last;
    logic [31:0] drops [4];
    int events_before [4];
    int stf_events;

    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h008), 32'h0600);
      reg_write(seg_address(seg, 'h004), 32'h6F);
      reg_read(seg_address(seg, 'h044), first[seg]);
      reg_read(seg_address(seg, 'h030), drops[seg]);
      logged_before[seg] = u_samples.desc_logged[seg];
      events_before[seg] = u_sink.pulse_count[seg];
    end
    stf_events = u_sink.evt_by_type[1];
    wait_core(24);

    // strong samples in subchannels 0 and 2, then in 1 and 3, each ended by the quiet sample after it
    loud = 0;
    for (int phase = 0; phase < 4; phase++) begin
      u_sink.evt_policy = 4;
      for (int period = 0; period < 32; period++) begin
        if (period == 13) u_sink.evt_policy = 3;
        for (int sub = 0; sub < 4; sub++) begin
          if (sub % 2 == period % 2) begin
            values[sub] = {12'(256 + 64 * (loud % 16)), 12'd0};
            loud++;
          end else begin
            values[sub] = 24'd0;
          end
        end
        offer_period(values);
      end
      for (int sub = 0; sub < 4; sub++) values[sub] = 24'd0;
      offer_period(values);
      u_sink.evt_policy = 0;
      check_event_drain($sformatf("fill phase %0d", phase), 4'b1111, 0, BANDWIDTH_TRACE);
      wait_core(200 - BANDWIDTH_TRACE);
      if (phase < 3) shift_event_count(events_before, phase + 1, loud);
    end

    for (int seg = 0; seg < 4; seg++) begin
      check_pulse_events(seg, logged_before[seg], events_before[seg], drops[seg]);
      reg_write(seg_address(seg, 'h004), 32'h7F);
      total = u_samples.desc_logged[seg] - logged_before[seg];
      if (total < 256) begin
        error($sformatf("partition %0d: %0d pulses to fill the pulse history", seg, total));
        continue;
      end
      for (int bit_index = -1; bit_index < 8; bit_index++) begin
        entry = bit_index < 0 ? 0 : 1 << bit_index;
        last = total - 1 - ((int'(first[seg][7:0]) + total - 1 - entry) % 256);
        expected = u_samples.desc_log[seg][(logged_before[seg] + last) % u_samples.DESC_LOG];
        reg_read(seg_address(seg, 'h800 + 8 * entry), low);
        reg_read(seg_address(seg, 'h804 + 8 * entry), high);
        if (low !== {expected[29:14], expected[13:2], 2'b00, expected[1:0]}
            || int'(high) > int'(expected[61:30]) + 1 || int'(high) + 1 < int'(expected[61:30]))
          error($sformatf("partition %0d pulse history entry %0d reads 0x%08h_%08h, expected start %0d and 0x%08h",
                          seg, entry, high, low, expected[61:30],
                          {expected[29:14], expected[13:2], 2'b00, expected[1:0]}));
      end
      reg_write(seg_address(seg, 'h008), 32'h0603);
    end
    $display("pulse history fill: %0d pulses in partition 0", u_samples.desc_logged[0] - logged_before[0]);
    if (u_sink.evt_by_type[1] != stf_events)
      error($sformatf("%0d STF events with STF events disabled", u_sink.evt_by_type[1] - stf_events));
  endtask

  // Event bandwidth (interface, section Event bandwidth): with evt_ready held high, one event word leaves in every
  // cycle while any source holds a word, and the round robin gives each of the n sources that hold words every n-th
  // word. The sink traces the words from the cycle in which evt_ready goes high, with the event queues of the
  // partitions in mask full and nothing else waiting. The first 16 n cycles of words must then carry 16 words of
  // each of those partitions, none of them more than n cycles after the one before, and at most start_idle cycles
  // without a word, which the spec allows only for a single source (the refill after a stall).
  task automatic check_event_drain(input string label, input logic [3:0] mask, input int start_idle,
                                   input int trace_cycles);
    int n;
    int window;
    int first;
    int words [5];
    int idle;
    int last [4];
    int gap [4];
    int block;
    int later;
    int stop;
    n = $countones(mask);
    window = 16 * n + start_idle;
    u_sink.trace_length = 0;
    u_sink.trace_on = 1;
    wait_core(trace_cycles);
    u_sink.trace_on = 0;
    first = 0;
    while (first < u_sink.trace_length && u_sink.trace[first] == -2) first++;
    if (u_sink.trace_length - first < window) begin
      error($sformatf("event bandwidth, %s: evt_ready high in only %0d cycles", label, u_sink.trace_length - first));
      return;
    end
    for (int k = 0; k < 5; k++) words[k] = 0;
    for (int k = 0; k < 4; k++) begin
      last[k] = -1;
      gap[k] = 0;
    end
    idle = 0;
    for (int i = first; i < first + window; i++) begin
      int source;
      source = u_sink.trace[i];
      if (source == -2) error($sformatf("event bandwidth, %s: evt_ready low while held high", label));
      if (source < 0) begin
        idle++;
        continue;
      end
      words[source]++;
      if (source < 4) begin
        if (last[source] >= 0 && i - last[source] > gap[source]) gap[source] = i - last[source];
        last[source] = i;
      end
    end
    // the rest of the drain, for the log
    block = 0;
    while (first + block < u_sink.trace_length && u_sink.trace[first + block] >= 0) block++;
    later = 0;
    for (int i = first + block; i < u_sink.trace_length; i++) if (u_sink.trace[i] >= 0) later++;
    $display("event bandwidth, %s: %0d, %0d, %0d and %0d events of partitions 0 to 3 and %0d MERGED in %0d cycles, %0d idle, longest gaps %0d, %0d, %0d, %0d, %0d words before the first idle cycle, %0d later",
             label, words[0], words[1], words[2], words[3], words[4], window, idle, gap[0], gap[1], gap[2], gap[3],
             block, later);
    if (idle > start_idle || words[4] != 0)
      error($sformatf("event bandwidth, %s: %0d of %0d cycles with evt_ready high carried no event (%0d allowed)",
                      label, idle, window, start_idle));
    for (int k = 0; k < 4; k++) begin
      if (!mask[k]) begin
        if (words[k] != 0) error($sformatf("event bandwidth, %s: %0d events of partition %0d", label, words[k], k));
        continue;
      end
      if (words[k] < 16 || gap[k] > n + (start_idle > 0 ? start_idle : 0))
        error($sformatf("event bandwidth, %s: partition %0d delivered %0d events in %0d cycles from a full queue, %0d cycles apart at most, where 16 events at most %0d cycles apart are due",
                        label, k, words[k], window, gap[k], n + start_idle));
    end
  endtask

  // Fill the event queues of the partitions in mask with single-sample pulses while evt_ready is low, then hold it
  // high and check the drain: partition 0 alone, then with partition 1, then with partitions 1 and 2, and last
  // partitions 2 and 3. 28 pulses fill the 16-word event queue, the 5-word receiving queue at the top and the
  // east-edge output stage, and drop the rest.
  task automatic check_event_shares();
    logic [23:0] values [4][4];
    logic [3:0] masks [4];
    int loud;
    masks = '{4'b0001, 4'b0011, 4'b0111, 4'b1100};
    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h008), 32'h0600);
      reg_write(seg_address(seg, 'h004), 32'h6F);
    end
    wait_core(100);
    loud = 0;
    foreach (masks[m]) begin
      u_sink.evt_policy = 4;
      for (int period = 0; period < 15; period++) begin
        for (int seg = 0; seg < 4; seg++)
          for (int sub = 0; sub < 4; sub++) begin
            values[seg][sub] = 24'd0;
            if (period < 14 && masks[m][seg] && sub % 2 == period % 2) begin
              values[seg][sub] = {12'(256 + 64 * (loud % 16)), 12'd0};
              loud++;
            end
          end
        offer_period_each(values);
      end
      wait_core(20);
      u_sink.evt_policy = 0;
      check_event_drain($sformatf("partitions 0x%0h", masks[m]), masks[m], $countones(masks[m]) == 1 ? 2 : 0,
                        16 * $countones(masks[m]) + 40);
      wait_core(40);
    end
    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h004), 32'h7F);
      reg_write(seg_address(seg, 'h008), 32'h0603);
    end
  endtask

  // Top up the events that each partition has delivered since the fill began to step more than a multiple of 4,
  // with up to three single pulses in one sample period.
  task automatic shift_event_count(input int events_before [4], input int step, inout int loud);
    logic [23:0] values [4][4];
    int extra;
    for (int seg = 0; seg < 4; seg++) begin
      extra = (step - (u_sink.pulse_count[seg] - events_before[seg])) % 4;
      if (extra < 0) extra += 4;
      for (int sub = 0; sub < 4; sub++) begin
        values[seg][sub] = 24'd0;
        if (sub < extra) begin
          values[seg][sub] = {12'(256 + 64 * (loud % 16)), 12'd0};
          loud++;
        end
      end
    end
    offer_period_each(values);
    for (int seg = 0; seg < 4; seg++)
      for (int sub = 0; sub < 4; sub++) values[seg][sub] = 24'd0;
    offer_period_each(values);
    wait_core(100);
  endtask

  // The PULSE events that a partition delivers under back-pressure must be its pulses in order, each missing one
  // counted in CNT_EVT_DROP, and STATUS [2] must be set.
  task automatic check_pulse_events(input int seg, input int logged_before, input int events_before,
                                    input logic [31:0] drops_before);
    logic [63:0] word;
    logic [61:0] pulse;
    logic [31:0] drops;
    logic [31:0] status;
    int next;
    int lost;
    next = logged_before;
    lost = 0;
    for (int i = events_before; i < u_sink.pulse_count[seg]; i++) begin
      word = u_sink.pulse_log[seg][i % 1024];
      while (next < u_samples.desc_logged[seg]) begin
        pulse = u_samples.desc_log[seg][next % u_samples.DESC_LOG];
        if (word[57:56] == pulse[1:0] && word[23:8] == pulse[29:14] && word[7:0] == pulse[13:6]
            && u_sink.near(longint'(word[55:24]), longint'(pulse[61:30]), 1, 32))
          break;
        next++;
        lost++;
      end
      if (next == u_samples.desc_logged[seg]) begin
        error($sformatf("partition %0d: PULSE event %016h is no later pulse of the partition", seg, word));
        return;
      end
      next++;
    end
    lost += u_samples.desc_logged[seg] - next;
    reg_read(seg_address(seg, 'h030), drops);
    reg_read(seg_address(seg, 'h024), status);
    $display("back-pressure: partition %0d delivered %0d of %0d PULSE events, %0d counted as dropped", seg,
             u_sink.pulse_count[seg] - events_before, u_samples.desc_logged[seg] - logged_before, drops - drops_before);
    if (int'(drops - drops_before) != lost || lost == 0 || status[2] !== 1'b1)
      error($sformatf("partition %0d: %0d PULSE events lost, CNT_EVT_DROP went up by %0d, STATUS 0x%08h", seg, lost,
                      drops - drops_before, status));
    reg_write(seg_address(seg, 'h024), 32'h4);
  endtask

  // Clearing CTRL[1] restarts the short-training detector, and its history then counts as 0 although the bank
  // still holds the samples of the pulse history fill. With STF_THR = 0 every sample passes, so the event at the
  // eighth sample of each subchannel must carry the metric 0.
  task automatic check_stf_restart();
    logic [23:0] values [4];
    logic [63:0] word;
    int stf_before [4];
    int subs;

    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h00C), 32'h0800);
      reg_write(seg_address(seg, 'h004), 32'h7D);
      reg_write(seg_address(seg, 'h004), 32'h7F);
      stf_before[seg] = u_sink.stf_count[seg];
    end
    for (int sub = 0; sub < 4; sub++) values[sub] = {12'd160, 12'd80};
    repeat (8) offer_period(values);
    wait_core(100);

    for (int seg = 0; seg < 4; seg++) begin
      subs = 0;
      for (int i = stf_before[seg]; i < u_sink.stf_count[seg]; i++) begin
        word = u_sink.stf_log[seg][i % 256];
        subs |= 1 << word[57:56];
        if (word[23:0] != 24'd0)
          error($sformatf("partition %0d: STF event %016h after a restart carries a metric from the old history", seg,
                          word));
      end
      if (u_sink.stf_count[seg] - stf_before[seg] != 4 || subs != 'hF)
        error($sformatf("partition %0d: %0d STF events after a restart, expected one in each subchannel", seg,
                        u_sink.stf_count[seg] - stf_before[seg]));
      reg_write(seg_address(seg, 'h00C), 32'h1008);
    end
  endtask

  // Offer every segment a sample in every cycle. Once the queues behind the port are full, the port must
  // take the stream at one sample in 12 cycles, give or take the three in flight at the boundary.
  task automatic check_burst_pacing();
    int taken [4];
    int sub [4];
    int seen [4][64];
    int count [4];
    int slack;
    int worst;

    u_samples.burst = 1;
    for (int seg = 0; seg < 4; seg++) begin
      taken[seg] = u_samples.accepted[seg];
      count[seg] = 0;
      sub[seg] = u_samples.tag_follow[seg];
    end
    for (int cycle = 0; cycle < 40 * 12; cycle++) begin
      core_drive_point();
      for (int seg = 0; seg < 4; seg++) begin
        if (u_samples.accepted[seg] != taken[seg] && count[seg] < 64) seen[seg][count[seg]++] = u_samples.last_accept[seg];
        taken[seg] = u_samples.accepted[seg];
        if (cycle < 30 * 12 && u_samples.queue_count[seg] < 4) begin
          u_samples.push(seg, {2'(sub[seg]), 24'd0}, core_cycle);
          sub[seg] = (sub[seg] + 1) % 4;
        end
      end
    end
    u_samples.burst = 0;
    wait_core(48);

    // skip the first 16, which fill the queues
    for (int seg = 0; seg < 4; seg++) begin
      worst = 1000;
      for (int i = 16; i < count[seg]; i++)
        for (int j = i + 1; j < count[seg]; j++) begin
          slack = seen[seg][j] - seen[seg][i] - (12 * (j - i) - 36);
          if (slack < worst) worst = slack;
        end
      $display("burst: partition %0d took %0d samples, the last %0d at %0d cycles or more above one in 12", seg,
               count[seg], count[seg] - 16, worst);
      if (count[seg] < 32 || worst < 0)
        error($sformatf("partition %0d took a burst of %0d samples faster than one in 12 cycles", seg, count[seg]));
    end
  endtask

  task automatic run_axi();
    string name;
    int offset;
    logic [31:0] reset;
    logic [31:0] mask;
    int kind;
    logic [31:0] value;
    logic [31:0] data;
    int status;
    int write_status;
    int read_status;
    bit write_first;
    int register_latency;
    int pulse_events;
    int counter_step;
    int flag_step;
    logic [15:0] bad_address [8];
    logic [3:0] bad_strobe [7];

    watchdog_cycles = 300000;
    power_up(64, 16, 16);
    read_ids();
    reg_read(seg_address(2, 'h000), value);
    register_latency = u_axi.resp_cycle - u_axi.ar_cycle;
    $display("axi: partition register read takes %0d cycles from address to data", register_latency);

    // reset values and RAM windows
    check_reset_values("reset value");
    check_histogram_clear("reset value", 3);
    for (int record = 0; record < 256; record += 85)
      for (int word = 0; word < 4; word++) begin
        u_axi.read(16'h1000 + 16'(16 * record + 4 * word), value, status);
        if (status != OKAY) error($sformatf("merged history record %0d word %0d answered %0d", record, word, status));
      end
    for (int seg = 0; seg < 4; seg++)
      for (int entry = 0; entry < 256; entry += 255) begin
        u_axi.read(seg_address(seg, 'h800 + 8 * entry), value, status);
        if (status != OKAY) error($sformatf("partition %0d pulse history entry %0d answered %0d", seg, entry, status));
      end

    // writes to the read-only RAM windows change nothing and are answered OKAY
    for (int i = 0; i < 3; i++) begin
      logic [15:0] address;
      logic [31:0] kept;
      address = i == 0 ? 16'h0800 + 16'd40 : i == 1 ? 16'h1000 + 16'd36 : seg_address(2, 'h800 + 8 * 17);
      reg_read(address, kept);
      reg_write(address, ~kept);
      reg_expect(address, kept, "read-only RAM window after a write");
    end

    // unused addresses read 0 and ignore writes
    foreach (bad_address[i]) bad_address[i] = '0;
    bad_address[0] = 16'h0038;
    bad_address[1] = 16'h0090;
    bad_address[2] = 16'h07FC;
    bad_address[3] = 16'h0C00;
    bad_address[4] = seg_address(0, 'h04C);
    bad_address[5] = seg_address(1, 'h400);
    bad_address[6] = seg_address(2, 'h7FC);
    bad_address[7] = seg_address(3, 'h050);
    foreach (bad_address[i]) begin
      reg_write(bad_address[i], 32'hFFFF_FFFF);
      reg_expect(bad_address[i], 32'h0, "unused address");
    end

    // read, write and read-only behaviour of every register
    $display("axi: register access at cycle %0d", core_cycle);
    for (int i = 0; i < TOP_REGISTERS; i++) begin
      top_register(i, name, offset, reset, mask, kind);
      check_register_access(16'(offset), name, reset, mask, kind);
    end
    for (int seg = 0; seg < 4; seg++)
      for (int i = 0; i < SEG_REGISTERS; i++) begin
        seg_register(i, name, offset, reset, mask, kind);
        if (kind == RW || (kind == RO && i != 0))
          check_register_access(seg_address(seg, offset), $sformatf("partition %0d %s", seg, name), reset, mask, kind);
      end
    for (int seg = 0; seg < 4; seg++) begin
      check_reference_word(seg, 0, 0);
      check_reference_word(seg, 128, 0);
      check_reference_word(seg, 255, 0);
    end

    // partial writes change nothing and answer SLVERR
    $display("axi: error responses at cycle %0d", core_cycle);
    bad_strobe[0] = 4'h0;
    bad_strobe[1] = 4'h1;
    bad_strobe[2] = 4'h3;
    bad_strobe[3] = 4'h7;
    bad_strobe[4] = 4'h8;
    bad_strobe[5] = 4'hE;
    bad_strobe[6] = 4'h5;
    reg_write(seg_address(2, 'h1000 + 16 * 9 + 4), 32'h1234_5678);
    foreach (bad_strobe[i]) begin
      u_axi.write(16'h000C, 32'h0000_0077, bad_strobe[i], status);
      if (status != SLVERR) error($sformatf("write with wstrb 0x%h answered %0d", bad_strobe[i], status));
      u_axi.write(seg_address(1, 'h010), 32'h0000_0077, bad_strobe[i], status);
      if (status != SLVERR) error($sformatf("partition write with wstrb 0x%h answered %0d", bad_strobe[i], status));
      u_axi.write(seg_address(2, 'h1000 + 16 * 9 + 4), 32'h0000_0077, bad_strobe[i], status);
      if (status != SLVERR) error($sformatf("reference RAM write with wstrb 0x%h answered %0d", bad_strobe[i], status));
    end
    reg_expect(16'h000C, 32'd8, "MERGE_GAP after partial writes");
    reg_expect(seg_address(1, 'h010), 32'h2000, "partition 1 CORR_THR after partial writes");
    reg_expect(seg_address(2, 'h1000 + 16 * 9 + 4), 32'h1234_5678, "reference RAM after partial writes");

    // addresses 0xA000 to 0xFFFF, some of them aliases of partition registers if decoded short
    bad_address[0] = 16'hA000;
    bad_address[1] = 16'hA004;
    bad_address[2] = 16'hA014;
    bad_address[3] = 16'hB000;
    bad_address[4] = 16'hC020;
    bad_address[5] = 16'hDFFC;
    bad_address[6] = 16'hE008;
    bad_address[7] = 16'hFFFC;
    foreach (bad_address[i]) begin
      u_axi.read(bad_address[i], value, status);
      if (status != SLVERR || value !== 32'h0)
        error($sformatf("read of 0x%04h answered %0d with 0x%08h", bad_address[i], status, value));
      u_axi.write(bad_address[i], 32'h0, 4'hF, status);
      if (status != SLVERR) error($sformatf("write to 0x%04h answered %0d", bad_address[i], status));
    end
    reg_expect(seg_address(0, 'h004), 32'h7F, "partition 0 CTRL after writes above 0xA000");
    reg_expect(seg_address(0, 'h014), 32'h3F, "partition 0 CORR_REF_EN after writes above 0xA000");
    reg_expect(seg_address(1, 'h020), 32'h1, "partition 1 PULSE_MINW after writes above 0xA000");
    reg_expect(seg_address(3, 'h008), 32'h0603, "partition 3 DSP after writes above 0xA000");

    // address bits [1:0] are ignored
    for (int low = 1; low < 4; low++) reg_expect(16'(low), 32'h43584401, "ID at an unaligned address");
    reg_write(16'h000F, 32'h33);
    reg_expect(16'h000C, 32'h33, "MERGE_GAP written at 0x000F");
    reg_expect(seg_address(0, 'h002), {16'hC5D0, 8'(budget), 8'(lanes)}, "partition 0 ID at an unaligned address");
    reg_write(16'h000C, 32'd8);

    // a write and a read offered together: the write goes first
    u_axi.write_and_read(16'h000C, 32'h0000_0123, 16'h000C, data, write_status, read_status, write_first);
    if (write_status != OKAY || read_status != OKAY || !write_first || data !== 32'h123)
      error($sformatf("top write and read together: %0d/%0d, write first %0d, read 0x%08h", write_status, read_status,
                      write_first, data));
    u_axi.write_and_read(seg_address(2, 'h020), 32'h0000_0042, seg_address(2, 'h020), data, write_status, read_status,
                         write_first);
    if (write_status != OKAY || read_status != OKAY || !write_first || data !== 32'h42)
      error($sformatf("partition write and read together: %0d/%0d, write first %0d, read 0x%08h", write_status,
                      read_status, write_first, data));
    reg_write(16'h000C, 32'd8);
    reg_write(seg_address(2, 'h020), 32'd1);

    // order of a software read and a hardware write on one pulse history entry
    $display("axi: pulse history sweep at cycle %0d", core_cycle);
    quiet_correlator();
    sweep_pulse_history();

    // counters and flags set by traffic
    $display("axi: counters and flags at cycle %0d", core_cycle);
    pulse_events = u_sink.evt_by_type[3];
    u_samples.clear_counts();
    reg_write(16'h0030, 32'h0);
    reg_write(16'h002C, 32'h0);
    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h040), 32'h0);
      reg_write(seg_address(seg, 'h03C), 32'h0);
    end
    reg_read(seg_address(0, 'h044), value);
    u_samples.flush_request = 1;
    wait_core(4);
    start_random(0);
    for (int seg = 0; seg < 4; seg++) u_samples.tag_error[seg] = 1;
    // Nine merged pulses open at once, more than the merge holds: one pulse on every even subchannel, and a
    // second on subchannel 0 once the first has ended, while a long gap keeps the first open, since a
    // subchannel is no neighbour of itself. The envelope takes about 13 sample periods to fall below PULSE_LO
    // after the first pulse.
    reg_write(16'h000C, 32'd40);
    wait_period_start();
    schedule_pulse(0, 2, 600);
    for (int sub = 2; sub < 16; sub += 2) schedule_pulse(sub, 6, 600);
    wait_core(48 * 20);
    schedule_pulse(0, 2, 600);
    wait_core(48 * 70);
    stop_samples();
    wait_core(48 * 12);
    check_intake_counters("traffic");
    for (int seg = 0; seg < 4; seg++) begin
      reg_read(seg_address(seg, 'h028), data);
      if (data < 1 || data > 2) error($sformatf("partition %0d CNT_TAG_ERR %0d after one wrong tag", seg, data));
      reg_expect(seg_address(seg, 'h024), 32'h1, $sformatf("partition %0d STATUS after a wrong tag", seg));

      // writes of ones to other registers leave the flags alone
      reg_write(seg_address(seg, 'h000), 32'hFFFF_FFFF);
      reg_write(seg_address(seg, 'h004), 32'h7F);
      reg_write(seg_address(seg, 'h04C), 32'hFFFF_FFFF);
      reg_expect(seg_address(seg, 'h024), 32'h1, "STATUS after writes of ones to other registers");
      reg_write(seg_address(seg, 'h024), 32'h0);
      reg_expect(seg_address(seg, 'h024), 32'h1, "STATUS after writing 0");
      reg_write(seg_address(seg, 'h024), 32'hE);
      reg_expect(seg_address(seg, 'h024), 32'h1, "STATUS after writing 1 to other bits");
      reg_write(seg_address(seg, 'h024), 32'h1);
      reg_expect(seg_address(seg, 'h024), 32'h0, "STATUS after writing 1");
      for (int counter = 'h028; counter <= 'h040; counter += 4) begin
        reg_write(seg_address(seg, counter), 32'h1234_5678);
        reg_expect(seg_address(seg, counter), 32'h0, $sformatf("partition %0d counter 0x%03h after a write", seg, counter));
      end
    end
    reg_expect(seg_address(0, 'h044), (value + 3) & 32'hFF, "partition 0 PULSE_WPTR after three pulses");
    reg_expect(16'h002C, 32'd9, "CNT_MERGED after nine separate pulses");
    reg_read(16'h001C, data);
    if (data[2] !== 1'b1) error($sformatf("STATUS 0x%08h: nine open merged pulses closed none early", data));
    reg_write(16'h000C, 32'd8);
    reg_write(16'h0000, 32'hFFFF_FFFF);
    reg_write(16'h0004, 32'h7);
    reg_write(16'h0038, 32'hFFFF_FFFF);
    reg_expect(16'h001C, data, "top STATUS after writes of ones to other registers");
    reg_write(16'h001C, 32'h0);
    reg_expect(16'h001C, data, "top STATUS after writing 0");
    reg_write(16'h001C, data);
    reg_expect(16'h001C, 32'h0, "top STATUS after writing its bits");
    for (int counter = 'h20; counter <= 'h30; counter += 4) begin
      reg_write(16'(counter), 32'hFFFF_FFFF);
      reg_expect(16'(counter), 32'h0, $sformatf("counter 0x%02h after a write", counter));
    end
    if (u_sink.evt_by_type[3] - pulse_events != descriptors_total())
      error($sformatf("%0d PULSE events for %0d pulses", u_sink.evt_by_type[3] - pulse_events, descriptors_total()));

    // a write that meets a tag error on a counter, and on its flag
    $display("axi: clearing writes against hardware events at cycle %0d", core_cycle);
    sweep_clear(0, counter_step);
    sweep_clear(1, flag_step);
    $display("axi: a tag error is lost to a clear from offset %0d on for the counter, %0d for the flag",
             counter_step, flag_step);
    if (counter_step - flag_step > 1 || flag_step - counter_step > 1)
      error("the counter and its flag disagree on which clear meets the tag error");

    // envelopes that land exactly on the pulse thresholds
    $display("axi: envelopes at the pulse thresholds at cycle %0d", core_cycle);
    check_envelope_thresholds();

    $display("axi: pulse history fill at cycle %0d", core_cycle);
    check_pulse_history_fill();
    $display("axi: short-training restart at cycle %0d", core_cycle);
    check_stf_restart();
    $display("axi: event bandwidth at cycle %0d", core_cycle);
    check_event_shares();
    $display("axi: sample bursts at cycle %0d", core_cycle);
    check_burst_pacing();

    // RAM windows while the correlator and the interval search are busy
    $display("axi: RAM access under load at cycle %0d", core_cycle);
    for (int seg = 0; seg < 4; seg++) reg_write(seg_address(seg, 'h014), 32'hFFFF_FFFF);
    start_random(1);
    wait_core(lanes * 192 + 500);
    for (int seg = 0; seg < 4; seg++) check_reference_word(seg, 64 + seg, register_latency + 40);
    for (int bin = 0; bin < 256; bin += 51) begin
      reg_read(16'h0800 + 16'(4 * bin), value);
      if (u_axi.resp_cycle - u_axi.ar_cycle > register_latency + 64)
        error($sformatf("histogram read took %0d cycles", u_axi.resp_cycle - u_axi.ar_cycle));
      reg_read(16'h1000 + 16'(16 * bin + 4 * (bin % 4)), value);
      if (u_axi.resp_cycle - u_axi.ar_cycle > register_latency + 64)
        error($sformatf("merged history read took %0d cycles", u_axi.resp_cycle - u_axi.ar_cycle));
    end
    stop_samples();
    reg_read(seg_address(0, 'h038), value);
    if (value == 0) error("the correlator ran no job during the RAM checks");

    // register writes since must have left the reference words alone
    for (int seg = 0; seg < 4; seg++) begin
      expect_reference_word(seg, 0, "end of run");
      expect_reference_word(seg, 255, "end of run");
    end
  endtask

  // ---------------------------------------------------------------- review cases
  // merged pulse counters before a directed case
  logic [31:0] merged_before;
  logic [31:0] state_before;
  int merged_first;

  task automatic directed_start();
    reg_read(16'h002C, merged_before);
    reg_read(16'h004C, state_before);
    merged_first = u_sink.merged_count;
    wait_period_start();
  endtask

  // Wait for the merged pulses of a directed case to close and check them.
  task automatic directed_check(input string label, input int periods, input int expected_merged,
                                input logic [15:0] mask_one, input logic [15:0] mask_two, input int pattern_steps);
    logic [31:0] merged_after;
    logic [31:0] state_after;
    bit found_one;
    bit found_two;

    wait_core(48 * (periods + int'(merge_gap) + 6));
    reg_read(16'h002C, merged_after);
    reg_read(16'h004C, state_after);

    if (int'(merged_after - merged_before) != expected_merged)
      error($sformatf("%s: %0d merged pulses closed, expected %0d", label, merged_after - merged_before, expected_merged));
    if (u_sink.merged_count - merged_first != expected_merged)
      error($sformatf("%s: %0d MERGED events, expected %0d", label, u_sink.merged_count - merged_first, expected_merged));
    found_one = 0;
    found_two = expected_merged < 2;
    for (int i = merged_first; i < u_sink.merged_count; i++) begin
      logic [63:0] word;
      word = u_sink.merged_log[i % 1024];
      $display("%s: MERGED mask 0x%04h width %0d start %0d", label, word[59:44], word[43:28], word[27:0]);
      if (word[59:44] == mask_one && !found_one) found_one = 1;
      else if (word[59:44] == mask_two && !found_two) found_two = 1;
    end
    if (!found_one || !found_two)
      error($sformatf("%s: merged masks differ from 0x%04h and 0x%04h", label, mask_one, mask_two));
    if (int'(state_after[7:0]) - int'(state_before[7:0]) != pattern_steps)
      error($sformatf("%s: pattern count went from %0d to %0d, expected %0d steps", label, state_before[7:0],
                      state_after[7:0], pattern_steps));
  endtask

  task automatic run_review_directed();
    logic [31:0] alerts_before;
    int alerts_seen;
    logic [63:0] alert;

    // one-sample envelope, every top function with MERGED events and no candidate needed
    quiet_correlator();
    for (int seg = 0; seg < 4; seg++) reg_write(seg_address(seg, 'h008), 32'h0600);
    reg_write(16'h0004, 32'h1F);
    reg_write(16'h0040, 32'hFFFF_0000);
    reg_write(16'h0044, 32'hFFFF_0002);
    reg_write(16'h0048, 32'h8000_0064);
    u_samples.flush_request = 1;
    wait_core(4);
    start_random(0);
    wait_core(48 * 4);

    // two overlapping pulses in neighbouring subchannels of two segments merge
    directed_start();
    schedule_pulse(3, 5, 600);
    schedule_pulse(4, 5, 500);
    directed_check("neighbours across segments", 5, 1, 16'h0018, 16'h0, 1);

    // Overlapping pulses one subchannel apart stay separate; the second starts within PRI_MIN, so counts once.
    directed_start();
    schedule_pulse(1, 5, 600);
    schedule_pulse(3, 5, 600);
    directed_check("one subchannel apart", 5, 2, 16'h0002, 16'h0008, 1);

    // a short pulse after a long frame in the next segment stays separate
    directed_start();
    schedule_pulse(3, 40, 700);
    wait_core(48 * 44);
    schedule_pulse(4, 3, 600);
    directed_check("short pulse after a long frame", 3, 2, 16'h0008, 16'h0010, 2);

    // a chirp that moves from subchannel 7 into subchannel 8 gives one pulse
    directed_start();
    schedule_pulse(7, 6, 600);
    wait_core(48 * 6);
    schedule_pulse(8, 6, 600);
    directed_check("chirp across a segment boundary", 12, 1, 16'h0180, 16'h0, 1);

    // a wide pulse that ends in all 16 subchannels at once is one pulse, counted once
    directed_start();
    for (int subchannel = 0; subchannel < 16; subchannel++) schedule_pulse(subchannel, 8, 500 + 20 * subchannel);
    directed_check("16 subchannels ending together", 8, 1, 16'hFFFF, 16'h0, 1);

    // 16 subchannels of unequal length: the first descriptor whose merged width passes raises the alert
    reg_write(16'h0048, 32'h0);
    reg_write(16'h0050, 32'hFFFF_000C);
    reg_write(16'h0054, 32'hFFFF_0000);
    reg_write(16'h0058, 32'h8000_0001);
    reg_read(16'h0020, alerts_before);
    alerts_seen = u_sink.dfs_taken;
    latency_on = 1;
    directed_start();
    for (int subchannel = 0; subchannel < 16; subchannel++) schedule_pulse(subchannel, 4 + 3 * subchannel, 900 - 30 * subchannel);
    directed_check("16 subchannels of unequal length", 49, 1, 16'hFFFF, 16'h0, 0);
    latency_on = 0;
    reg_expect(16'h0020, alerts_before + 1, "CNT_ALERT after one qualifying wide pulse");
    if (u_sink.dfs_taken - alerts_seen != 1) begin
      error($sformatf("%0d alerts for one qualifying wide pulse", u_sink.dfs_taken - alerts_seen));
    end else begin
      alert = u_sink.dfs_words[alerts_seen];
      if (alert[59:58] != 2'd1 || alert[55:40] != 16'h000F || alert[7:0] < 8'd12 || alert[7:0] > 8'd14)
        error($sformatf("alert %016h: expected pattern 1, mask 0x000F and width 13", alert));
    end
    reg_expect(16'h0054 + 16'h8, 32'h0, "pattern 1 count after its alert");
    directed_overflow();
    stop_samples();
  endtask

  // Sixteen descriptors that each open a merged pulse of their own fill the alert queue while dfs_ready is
  // held low past its limit, and the closes by need fill the difference queue.
  task automatic directed_overflow();
    logic [31:0] alerts_before;
    logic [31:0] overflow_before;
    logic [31:0] alerts_after;
    logic [31:0] overflow_after;
    logic [31:0] dropped;
    logic [31:0] status;
    int taken;

    // patterns 2 and 3 still hold a count of 0
    reg_write(16'h0010, 32'h0FFF_0100);
    reg_write(16'h0058, 32'h0);
    for (int pattern = 2; pattern < 4; pattern++) begin
      reg_write(16'h0040 + 16'(16 * pattern), 32'hFFFF_0000);
      reg_write(16'h0044 + 16'(16 * pattern), 32'hFFFF_0000);
      reg_write(16'h0048 + 16'(16 * pattern), 32'h8000_0001);
    end
    reg_read(16'h0020, alerts_before);
    reg_read(16'h0024, overflow_before);
    reg_write(16'h0028, 32'h0);
    reg_write(16'h001C, 32'hF);
    u_sink.dfs_policy = 2;
    taken = u_sink.dfs_taken;

    // two waves in every second subchannel; the same subchannel is no neighbour, so nothing folds
    directed_start();
    for (int subchannel = 0; subchannel < 16; subchannel += 2) schedule_pulse(subchannel, 2, 600);
    wait_core(48 * 4);
    for (int subchannel = 0; subchannel < 16; subchannel += 2) schedule_pulse(subchannel, 2, 600);
    wait_core(48 * 8);
    if (u_sink.dfs_taken != taken) error("alerts taken while dfs_ready was held low");
    u_sink.dfs_policy = 0;
    wait_core(48 * (int'(merge_gap) + 4));

    reg_read(16'h0020, alerts_after);
    reg_read(16'h0024, overflow_after);
    reg_read(16'h0028, dropped);
    reg_read(16'h001C, status);
    $display("overflow: %0d alerts raised, %0d dropped, %0d taken, %0d differences dropped, STATUS 0x%08h",
             alerts_after - alerts_before, overflow_after - overflow_before, u_sink.dfs_taken - taken, dropped, status);
    if (alerts_after - alerts_before != 32) error($sformatf("%0d alerts for 16 descriptors and 2 patterns",
                                                           alerts_after - alerts_before));
    if (u_sink.dfs_taken - taken != 8) error($sformatf("%0d alerts taken from a full alert queue", u_sink.dfs_taken - taken));
    if (overflow_after - overflow_before != alerts_after - alerts_before - 32'(u_sink.dfs_taken - taken))
      error("CNT_ALERT_OVF differs from the alerts raised but not taken");
    if (u_sink.dfs_words[taken][59:58] != 2'd2 || u_sink.dfs_words[taken + 1][59:58] != 2'd3
        || u_sink.dfs_words[taken][39:0] != u_sink.dfs_words[taken + 1][39:0])
      error($sformatf("one descriptor passing patterns 2 and 3 gave %016h and %016h", u_sink.dfs_words[taken],
                      u_sink.dfs_words[taken + 1]));
    if (dropped == 0 || status[1:0] != 2'b11)
      error($sformatf("full queues left CNT_DIFF_DROP %0d and STATUS 0x%08h", dropped, status));
    reg_write(16'h001C, 32'h3);
    reg_expect(16'h001C, status & 32'hC, "STATUS after clearing bits 0 and 1");
  endtask

  task automatic run_review();
    watchdog_cycles = 500000;
    power_up(64, 16, 16);
    read_ids();
    $display("review: directed merge cases at cycle %0d", core_cycle);
    run_review_directed();

    latency_on = 1;
    power_up(64, 16, 16);
    run_case("chirp", 0);
    power_up(64, 16, 16);
    run_case("wide16", 0);
    latency_on = 0;
    $display("latency: %0d alerts measured, worst %0d cycles, %0d not measured", latency_measured,
             latency_worst, latency_skipped);
  endtask

  // ---------------------------------------------------------------- rotation
  task automatic check_rotation(input string when, input int batches_before [4], input logic [31:0] jobs_before [4],
                                output int batches_after [4], output logic [31:0] jobs_after [4]);
    logic [31:0] enabled;
    logic [31:0] decimated;
    logic [31:0] rotation;
    logic [31:0] overrun;
    logic [31:0] status;
    int references;
    int pairs;
    int batches;
    for (int seg = 0; seg < 4; seg++) begin
      reg_read(seg_address(seg, 'h014), enabled);
      reg_read(seg_address(seg, 'h03C), decimated);
      reg_read(seg_address(seg, 'h038), jobs_after[seg]);
      reg_read(seg_address(seg, 'h048), rotation);
      reg_read(seg_address(seg, 'h02C), overrun);
      reg_read(seg_address(seg, 'h024), status);
      references = $countones(enabled);
      pairs = 4 * references;
      batches_after[seg] = int'(decimated) / (4 * lanes);
      batches = batches_after[seg] - batches_before[seg];
      $display("%s: partition %0d, %0d references, %0d batches, %0d jobs, rotation %0d", when, seg, references,
               batches, jobs_after[seg] - jobs_before[seg], rotation);
      if (pairs > budget) begin
        if (int'(jobs_after[seg] - jobs_before[seg]) != batches * budget)
          error($sformatf("%s: partition %0d ran %0d jobs in %0d batches of %0d", when, seg,
                          jobs_after[seg] - jobs_before[seg], batches, budget));
        if (int'(rotation) != (batches * budget) % pairs)
          error($sformatf("%s: partition %0d rotation pointer %0d, expected %0d", when, seg, rotation,
                          (batches * budget) % pairs));
      end else if (int'(jobs_after[seg] - jobs_before[seg]) != batches * pairs) begin
        error($sformatf("%s: partition %0d ran %0d jobs in %0d batches of %0d pairs", when, seg,
                        jobs_after[seg] - jobs_before[seg], batches, pairs));
      end
      if (overrun != 0 || status[1] != 1'b0)
        error($sformatf("%s: partition %0d overrun count %0d, STATUS 0x%08h", when, seg, overrun, status));
    end
  endtask

  task automatic run_rotation();
    int batches_zero [4];
    int batches_case [4];
    int batches_more [4];
    logic [31:0] jobs_zero [4];
    logic [31:0] jobs_case [4];
    logic [31:0] jobs_more [4];
    logic [31:0] references [4];
    int syncs_before [4];

    // Long stalls on evt_ready while the last batch reports let its SYNC events pile up in the queues. The
    // slots start one cycle into the sample period, so that the batches are ready on the other cycle parity
    // from the other cases.
    watchdog_cycles = 500000;
    power_up(64, 16, 16);
    stall_drain = 1;
    stream_delay = 1;
    u_sink.loss_is_error = 0;
    skip_drops = 1;
    run_case("rotation", 0);
    stall_drain = 0;
    stream_delay = 0;
    for (int seg = 0; seg < 4; seg++) begin
      batches_zero[seg] = 0;
      jobs_zero[seg] = 0;
    end
    check_rotation("rotation case", batches_zero, jobs_zero, batches_case, jobs_case);

    // A new reference set restarts the pointer, and one more batch moves it by one budget. The other partitions
    // take a single reference that the case wrote, partition 1 its highest with CORR_THR = 0.
    references[0] = 32'hFFFF_0000;
    references[1] = 32'h8000_0000;
    references[2] = 32'h0000_1000;
    references[3] = 32'h0000_2000;
    reg_write(seg_address(1, 'h010), 32'h0);
    for (int seg = 0; seg < 4; seg++) begin
      reg_write(seg_address(seg, 'h014), references[seg]);
      syncs_before[seg] = u_sink.sync_count[seg];
    end
    u_samples.flush_request = 1;
    wait_core(4);
    start_random(0);
    wait_core(16 * lanes * 12);
    stop_samples();
    wait_core(budget * 128 + 400);
    check_rotation("after a new reference set", batches_case, jobs_case, batches_more, jobs_more);

    // With CORR_THR = 0 every job on written taps reports, so the SYNC events follow the job list from its start.
    for (int seg = 0; seg < 4; seg++) check_job_order(seg, references[seg], syncs_before[seg]);
  endtask

  // Compare the references and subchannels of a partition's SYNC events with its job list from pointer 0.
  task automatic check_job_order(input int seg, input logic [31:0] references, input int first);
    int pairs [128];
    int count;
    int jobs;
    logic [63:0] word;
    count = 0;
    for (int ref_index = 0; ref_index < 32; ref_index++)
      if (references[ref_index])
        for (int sub = 0; sub < 4; sub++) pairs[count++] = 4 * ref_index + sub;
    jobs = count < budget ? count : budget;
    if (u_sink.sync_count[seg] - first != jobs)
      error($sformatf("partition %0d: %0d SYNC events for %0d jobs", seg, u_sink.sync_count[seg] - first, jobs));
    for (int job = 0; job < jobs && first + job < u_sink.sync_count[seg]; job++) begin
      word = u_sink.sync_log[seg][(first + job) % 256];
      if (4 * int'(word[23:19]) + int'(word[57:56]) != pairs[job])
        error($sformatf("partition %0d job %0d: SYNC event %016h, expected reference %0d subchannel %0d", seg, job,
                        word, pairs[job] / 4, pairs[job] % 4));
    end
  endtask

  // ---------------------------------------------------------------- window power
  // The history is zero after a core reset. With reference 0 holding only tap 127, one batch of constant
  // samples of power p gives |y|^2 = 128 p in every lane and P[m] = (m + 1) p, so with CORR_THR = 96 only lane 0
  // is a peak. Its window samples pass every other lane on the way, so a window power bit stuck at 1 in any lane
  // adds 32 for each zero sample and hides the peak.
  int power_syncs [4];

  task automatic start_lane_power();
    for (int seg = 0; seg < 4; seg++) begin
      for (int part = 0; part < 4; part++) reg_write(seg_address(seg, 'h1070 + 4 * part), part == 3 ? 32'h8800_0000 : 32'h0);
      reg_write(seg_address(seg, 'h106C), 32'h0);
      reg_write(seg_address(seg, 'h004), 32'h25);
      reg_write(seg_address(seg, 'h010), 32'd96);
      reg_write(seg_address(seg, 'h014), 32'h1);
      power_syncs[seg] = u_sink.sync_count[seg];
    end

    // 20 decimated samples of 20 + j0 in every subchannel
    for (int slot = 0; slot < 16 * lanes; slot++)
      for (int seg = 0; seg < 4; seg++) u_samples.slots[slot][27 * seg +: 27] = {1'b1, 2'(slot % 4), 12'd320, 12'd0};
    u_samples.slot_count = 16 * lanes;
    u_samples.next_slot = 0;
    u_samples.flush_request = 1;
    wait_core(4);
    u_samples.start_cycle = core_cycle + 1;
    u_samples.mode = u_samples.VECTORS;
  endtask

  task automatic check_lane_power();
    logic [63:0] word;
    int subs;
    while (!u_samples.finished()) wait_core(48);
    u_samples.mode = u_samples.IDLE;
    wait_core(4 * 128 + 400);
    for (int seg = 0; seg < 4; seg++) begin
      subs = 0;
      for (int i = power_syncs[seg]; i < u_sink.sync_count[seg]; i++) begin
        word = u_sink.sync_log[seg][i % 256];
        subs |= 1 << word[57:56];
        if (word[23:0] != 24'd0)
          error($sformatf("partition %0d: SYNC event %016h, expected reference 0, lane 0 and magnitude 0", seg, word));
      end
      if (u_sink.sync_count[seg] - power_syncs[seg] != 4 || subs != 'hF)
        error($sformatf("partition %0d: %0d SYNC events for one batch of constant samples, expected one a subchannel",
                        seg, u_sink.sync_count[seg] - power_syncs[seg]));
    end
  endtask

  // ---------------------------------------------------------------- histogram
  // Freeze the epoch and check that bins with an old tag read a count of 0.
  task automatic check_bin_tags(input string when);
    logic [31:0] epoch;
    logic [31:0] value;
    int current;
    current = 0;
    reg_write(16'h0014, 32'h0);
    reg_read(16'h0034, epoch);
    for (int bin = 0; bin < 256; bin += bin < 32 ? 1 : 4) begin
      reg_read(16'h0800 + 16'(4 * bin), value);
      if (value[31:12] > epoch[19:0] || (value[31:12] != epoch[19:0] && value[11:0] != 12'h0)) begin
        error($sformatf("%s: bin %0d reads 0x%08h in epoch %0d", when, bin, value, epoch));
        break;
      end
      if (value[31:12] == epoch[19:0] && value[11:0] != 12'h0) current++;
    end
    $display("%s: epoch %0d, %0d bins counted in it", when, epoch, current);
  endtask

  task automatic run_histogram();
    logic [31:0] first;
    logic [31:0] second;

    watchdog_cycles = 600000;
    power_up(64, 16, 16);
    read_ids();

    // the epoch advances every PRI_EPOCH sample periods, while the correlator takes a batch
    start_lane_power();
    reg_write(16'h0014, 32'd4);
    reg_read(16'h0034, first);
    wait_core(48 * 40);
    reg_read(16'h0034, second);
    if (int'(second - first) < 9 || int'(second - first) > 11)
      error($sformatf("EPOCH went from %0d to %0d in 40 sample periods of 4", first, second));
    check_lane_power();
    power_up(64, 16, 16);

    latency_on = 1;
    run_case("histogram", 0);
    latency_on = 0;
    check_bin_tags("after the radar train");

    // a core reset alone clears the histogram and the candidates
    $display("histogram: core reset alone at cycle %0d", core_cycle);
    core_reset(32);
    settle();
    wait_core(300);
    check_histogram_clear("after core reset", 4);
    check_core_reset_state("after core reset");

    // the same train again must raise the same alerts, none early from the old interval
    forget_writes();
    run_case("histogram", 0);

    check_epoch_forward();
  endtask

  // Read the count of the candidate that holds interval 0.
  task automatic candidate_zero(output int count);
    logic [31:0] value;
    count = -1;
    for (int i = 0; i < 4; i++) begin
      reg_read(16'h0080 + 16'(4 * i), value);
      if (value[31] && value[15:0] == 16'h0) count = int'(value[27:16]);
    end
  endtask

  // Pairs of pulses whose differences all fall into bin 0 give back-to-back updates of that bin. With every
  // update entering the candidate table, its count is that of the last update.
  task automatic check_epoch_forward();
    int count;
    int expected;

    $display("histogram: updates of one bin across epoch changes at cycle %0d", core_cycle);
    power_up(64, 16, 16);
    quiet_correlator();
    for (int seg = 0; seg < 4; seg++) reg_write(seg_address(seg, 'h008), 32'h0600);
    reg_write(16'h000C, 32'd1);
    reg_write(16'h0010, 32'h0001_0108);
    reg_write(16'h0014, 32'h0);
    u_samples.flush_request = 1;
    wait_core(4);
    start_random(0);

    // no epoch change: the count is every difference formed, min(k, 16) for record k
    expected = 0;
    for (int pair = 0; pair < 10; pair++) begin
      wait_period_start();
      schedule_pulse(0, 2, 600);
      schedule_pulse(2, 2, 600);
      wait_core(48 * 3);
      expected += (2 * pair < 16 ? 2 * pair : 16) + (2 * pair + 1 < 16 ? 2 * pair + 1 : 16);
    end
    wait_core(48 * 6);
    reg_expect(16'h002C, 32'd20, "CNT_MERGED after 10 pairs");
    candidate_zero(count);
    if (count != expected) error($sformatf("candidate count %0d with no epoch change, expected %0d", count, expected));

    // An epoch of one sample period holds at most 24 updates, so a higher count was carried across an epoch change.
    reg_write(16'h0014, 32'h1);
    for (int pair = 0; pair < 10; pair++) begin
      wait_period_start();
      schedule_pulse(0, 2, 600);
      schedule_pulse(2, 2, 600);
      wait_core(48 * 3);
    end
    wait_core(48 * 6);
    candidate_zero(count);
    $display("histogram: with an epoch of one sample period the last update counted %0d", count);
    if (count < 1 || count > 24) error($sformatf("candidate count %0d after 32 updates in at most 48 cycles each epoch",
                                                 count));
    stop_samples();
  endtask

  // ---------------------------------------------------------------- late start
  // A pattern counted once ts_count is past 2^14, so that every start that it keeps has bit 14 set. The
  // channel stays silent and thru_clk stands still while the timebase gets there.
  task automatic run_late_start();
    logic [31:0] stamp;
    logic [31:0] alerts_before;
    logic [63:0] alert;
    int alerts_seen;

    watchdog_cycles = 900000;
    power_up(64, 16, 16);
    quiet_correlator();
    for (int seg = 0; seg < 4; seg++) reg_write(seg_address(seg, 'h008), 32'h0600);
    reg_write(16'h0004, 32'h1F);
    reg_write(16'h0048, 32'h0);
    reg_write(16'h0050, 32'hFFFF_0000);
    reg_write(16'h0054, 32'h0018_0010);
    reg_write(16'h0058, 32'h8000_0003);

    // wait for the timestamp to pass 2^14
    reg_read(16'h0008, stamp);
    $display("late start: TIMESTAMP %0d at cycle %0d, waiting for 16392", stamp, core_cycle);
    if (stamp < 32'd16392) wait_core(48 * (16392 - int'(stamp)));
    reg_read(16'h0008, stamp);
    $display("late start: TIMESTAMP %0d at cycle %0d", stamp, core_cycle);
    if (stamp < 32'd16384 || stamp > 32'd16400) error($sformatf("TIMESTAMP %0d after the wait", stamp));

    // three pulses 20 sample periods apart in subchannel 5
    u_samples.flush_request = 1;
    wait_core(4);
    start_random(0);
    wait_core(48 * 4);
    reg_read(16'h0020, alerts_before);
    alerts_seen = u_sink.dfs_taken;
    wait_period_start();
    for (int pulse = 0; pulse < 3; pulse++) begin
      schedule_pulse(5, 4, 600);
      wait_core(48 * 20);
    end
    wait_core(48 * (int'(merge_gap) + 6));

    // one alert of pattern 1 from the third start
    reg_expect(16'h0020, alerts_before + 1, "CNT_ALERT after three pulses of pattern 1");
    reg_expect(16'h005C, 32'h0, "pattern 1 count after its alert");
    if (u_sink.dfs_taken - alerts_seen != 1) begin
      error($sformatf("%0d alerts for three pulses of pattern 1", u_sink.dfs_taken - alerts_seen));
    end else begin
      alert = u_sink.dfs_words[alerts_seen];
      $display("late start: alert %016h, start %0d", alert, alert[39:8]);
      if (alert[59:58] != 2'd1 || alert[55:40] != 16'h0020 || alert[39:8] < stamp + 32'd40 || alert[39:8] > stamp + 32'd80)
        error($sformatf("alert %016h: expected pattern 1, mask 0x0020 and a start 40 to 80 after %0d", alert, stamp));
    end
    stop_samples();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("cases=%s", case_root));
    u_axi.rng ^= 32'(seed) * 32'h9E37_79B9;
    u_samples.rng ^= 32'(seed) * 32'h85EB_CA6B;
    u_sink.rng ^= 32'(seed) * 32'hC2B2_AE35;
    u_thru.rng ^= 32'(seed) * 32'h27D4_EB2F;
    $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin
        watchdog_cycles = 600000;
        power_up(64, 16, 16);
        run_workload();
      end
      "backpressure": begin
        watchdog_cycles = 600000;
        run_backpressure();
      end
      "resets": run_resets();
      "reset_min": run_reset_min();
      "axi": begin
        thru_wanted = 0;
        thru_on = 0;
        run_axi();
      end
      "cfg_phase": begin
        thru_wanted = 0;
        thru_on = 0;
        run_cfg_phase();
      end
      "review": begin
        thru_wanted = 0;
        thru_on = 0;
        run_review();
      end
      "rotation": begin
        thru_wanted = 0;
        thru_on = 0;
        run_rotation();
      end
      "histogram": begin
        thru_wanted = 0;
        thru_on = 0;
        run_histogram();
      end
      "late_start": begin
        thru_wanted = 0;
        thru_on = 0;
        run_late_start();
      end
      default: begin
        string name;
        if ($value$plusargs("case=%s", name)) begin
          power_up(64, 16, 16);
          latency_on = 1;
          run_case(name, 0);
        end else begin
          error($sformatf("unknown test %s", test_name));
        end
      end
    endcase
    finish();
  end

endmodule

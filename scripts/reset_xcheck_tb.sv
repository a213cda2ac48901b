// Reset X check testbench
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.6944;
  localparam real THRU_PERIOD = 0.8333;

  // minimum reset lengths, in cycles of each domain's own clock
  localparam int CORE_RESET = 32;
  localparam int CFG_RESET = 8;
  localparam int THRU_RESET = 8;

  // Watch past the histogram clear (256 cycles) and the port hold.
  localparam int WATCH = 512;

  logic         core_clk = 1'b0;
  logic         thru_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         thru_rst_n = 1'b0;
  logic         cfg_phase = 1'b0;
  logic [3:0]   smp_ready;
  logic         evt_valid;
  logic         dfs_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [15:0]  thru_out_ctrl;

  int core_cycles = 0;
  int thru_cycles = 0;
  int cfg_release = 0;
  int unknown_core = 0;
  int unknown_cfg = 0;
  int unknown_thru = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(THRU_PERIOD / 2) thru_clk = ~thru_clk;

  // cfg_phase is high in every second core cycle
  always @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
    core_cycles <= core_cycles + 1;
  end

  always @(posedge thru_clk) begin
    thru_cycles <= thru_cycles + 1;
  end

  // Every valid and ready input is held idle and every data input unknown, so that an unknown control output
  // can only come from state that the resets leave unknown.
  cxd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_phase     (cfg_phase),
    .cfg_rst_n     (cfg_rst_n),
    .thru_clk      (thru_clk),
    .thru_rst_n    (thru_rst_n),
    .smp_valid     (4'd0),
    .smp_ready     (smp_ready),
    .smp_data      ('x),
    .smp_sub       ('x),
    .evt_valid     (evt_valid),
    .evt_ready     (1'b1),
    .evt_data      (),
    .dfs_valid     (dfs_valid),
    .dfs_ready     (1'b1),
    .dfs_data      (),
    .s_axi_awaddr  ('x),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('x),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .thru_in_data  ('x),
    .thru_in_ctrl  (16'd0),
    .thru_out_data (),
    .thru_out_ctrl (thru_out_ctrl),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      ()
  );

  // release each reset after its minimum length, counted in its own clock
  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
    $display("reset check: core_rst_n released after %0d core_clk cycles", CORE_RESET);
  end

  initial begin
    repeat (CFG_RESET) @(posedge dut.u_regs.cfg_clk);
    #(CORE_PERIOD / 4) cfg_rst_n = 1'b1;
    cfg_release = core_cycles;
    $display("reset check: cfg_rst_n released after %0d cfg_clk cycles", CFG_RESET);
  end

  initial begin
    repeat (THRU_RESET) @(posedge thru_clk);
    #(THRU_PERIOD / 4) thru_rst_n = 1'b1;
    $display("reset check: thru_rst_n released after %0d thru_clk cycles", THRU_RESET);
  end

  // Report the first cycles in which an output of a released domain is unknown.
  task automatic report(input string name, input logic [63:0] value, input string clock, input int cycle,
                        inout int count);
    if ($isunknown(value)) begin
      if (count < 10) begin
        $display("reset check: %s is unknown %0d %s cycles after its reset port released", name, cycle, clock);
      end
      count++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      report("smp_ready", 64'(smp_ready), "core_clk", core_cycles - CORE_RESET, unknown_core);
      report("evt_valid", 64'(evt_valid), "core_clk", core_cycles - CORE_RESET, unknown_core);
      report("dfs_valid", 64'(dfs_valid), "core_clk", core_cycles - CORE_RESET, unknown_core);
    end
    if (cfg_rst_n) begin
      report("s_axi_awready", 64'(s_axi_awready), "core_clk", core_cycles - cfg_release, unknown_cfg);
      report("s_axi_wready", 64'(s_axi_wready), "core_clk", core_cycles - cfg_release, unknown_cfg);
      report("s_axi_bvalid", 64'(s_axi_bvalid), "core_clk", core_cycles - cfg_release, unknown_cfg);
      report("s_axi_bresp", 64'(s_axi_bresp), "core_clk", core_cycles - cfg_release, unknown_cfg);
      report("s_axi_arready", 64'(s_axi_arready), "core_clk", core_cycles - cfg_release, unknown_cfg);
      report("s_axi_rvalid", 64'(s_axi_rvalid), "core_clk", core_cycles - cfg_release, unknown_cfg);
      report("s_axi_rresp", 64'(s_axi_rresp), "core_clk", core_cycles - cfg_release, unknown_cfg);
    end
  end

  always @(negedge thru_clk) begin
    if (thru_rst_n) begin
      report("thru_out_ctrl", 64'(thru_out_ctrl), "thru_clk", thru_cycles - THRU_RESET, unknown_thru);
    end
  end

  initial begin
    $display("reset check: every register starts unknown, all three resets asserted together");
    wait (core_rst_n && cfg_rst_n && thru_rst_n);
    repeat (WATCH) @(posedge core_clk);
    $display("reset check: %0d core_clk cycles watched after the last release", WATCH);
    $display("reset check: unknown samples: core %0d, cfg %0d, thru %0d", unknown_core, unknown_cfg, unknown_thru);
    if (unknown_core + unknown_cfg + unknown_thru) begin
      $error("reset check: a control output is unknown after its reset");
    end else begin
      $display("reset check: every control output is known after its reset");
    end
    $finish;
  end

endmodule

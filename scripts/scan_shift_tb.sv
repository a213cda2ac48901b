// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  // chain count, lengths and parities of the level, from the chain order
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int POSITION_BITS = $clog2(MAX_LENGTH + 1);

  logic              core_clk = 1'b0;
  logic              thru_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // flop outputs in chain order (position 1 takes scan_in), and the values that the chain order predicts
  wire  [MAX_LENGTH:1] state [CHAINS];
  logic [MAX_LENGTH:1] model [CHAINS];

  int measured_length [CHAINS];
  int state_errors [CHAINS];
  int output_errors [CHAINS];
  int first_wrong [CHAINS];
  int shifts = 0;
  int failed = 0;

  // Shift at 100 MHz. thru_clk runs a quarter period behind core_clk, since the two never meet in a chain.
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) thru_clk = ~thru_clk;
  end

`ifdef SCAN_TOP
  cxd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .cfg_phase     (1'b0),
    .cfg_rst_n     (1'b1),
    .thru_clk      (thru_clk),
    .thru_rst_n    (1'b1),
    .smp_valid     (4'd0),
    .smp_ready     (),
    .smp_data      (96'd0),
    .smp_sub       (8'd0),
    .evt_valid     (),
    .evt_ready     (1'b0),
    .evt_data      (),
    .dfs_valid     (),
    .dfs_ready     (1'b0),
    .dfs_data      (),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .thru_in_data  (256'd0),
    .thru_in_ctrl  (16'd0),
    .thru_out_data (),
    .thru_out_ctrl (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  cxd_seg dut (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .smp_valid  (1'b0),
    .smp_ready  (),
    .smp_data   (24'd0),
    .smp_sub    (2'd0),
    .ts_count   (32'd0),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (13'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .desc_valid (),
    .desc_ready (1'b0),
    .desc_data  (),
    .evt_valid  (),
    .evt_ready  (1'b0),
    .evt_data   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  `include "chain_state.svh"

  // Compare every scan output with the last position of its model, then shift one bit into every chain.
  // Each SDFH stage inverts, so a bit lands in position p inverted p times.
  task automatic shift(input logic [CHAINS-1:0] data);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (model[chain][LENGTH[chain]] !== 1'bx && scan_out[chain] !== model[chain][LENGTH[chain]]) begin
        output_errors[chain]++;
      end
    end
    scan_in = data;
    for (int chain = 0; chain < CHAINS; chain++) begin
      model[chain] = ~{model[chain][MAX_LENGTH-1:1], data[chain]};
    end
    @(posedge core_clk);
    #(PERIOD * 0.65);
    shifts++;
  endtask

  // Compare every flop with its model, position by position.
  task automatic compare_state(input string name);
    int wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= LENGTH[chain]; position++) begin
        if (state[chain][position] !== model[chain][position]) begin
          if (state_errors[chain] == 0) begin
            first_wrong[chain] = position;
          end
          state_errors[chain]++;
          wrong++;
        end
      end
    end
    $display("scan shift: %s, %0d flops differ from the chain order", name, wrong);
  endtask

  // Load every chain so that the flop in position p holds bit k of p (or a random bit for k = -1).
  task automatic load(input int bit_index);
    logic [CHAINS-1:0] data;
    for (int step = 0; step < MAX_LENGTH; step++) begin
      int position = MAX_LENGTH - step;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic wanted;
        wanted = bit_index < 0 ? 1'($urandom) : 1'(position >> bit_index);
        data[chain] = position <= LENGTH[chain] ? wanted ^ 1'(position) : 1'b0;
      end
      shift(data);
    end
  endtask

  initial begin
    foreach (model[chain]) begin
      model[chain] = 'x;
      measured_length[chain] = 0;
      state_errors[chain] = 0;
      output_errors[chain] = 0;
      first_wrong[chain] = 0;
    end
    $display("scan shift: %0d chains, %0d to %0d flops, %0d MHz on core_clk and thru_clk", CHAINS,
             MIN_LENGTH, MAX_LENGTH, int'(1000.0 / PERIOD));
    @(posedge core_clk);
    #(PERIOD * 0.65);

    // flush with zeros, which leaves each scan output at its chain's parity
    repeat (MAX_LENGTH + 2) shift('0);
    compare_state("flush");

    // shift a single one and count the shifts until each scan output turns
    shift('1);
    for (int step = 1; step <= MAX_LENGTH + 8; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured_length[chain] == 0 && scan_out[chain] !== 1'(PARITY[chain])) begin
          measured_length[chain] = step;
        end
      end
      shift('0);
    end
    $display("scan shift: lengths measured after %0d shifts", shifts);

    // one load for each bit of the position, so that every pair of flops differs in some load
    for (int bit_index = 0; bit_index < POSITION_BITS; bit_index++) begin
      load(bit_index);
      compare_state($sformatf("load of position bit %0d", bit_index));
    end
    load(-1);
    compare_state("random load");

    // unload through the scan outputs
    repeat (MAX_LENGTH + 2) shift('0);

    $display("scan shift: %0d shifts", shifts);
    $display("chain  length  measured  parity  flops wrong  first wrong  outputs wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic good;
      good = measured_length[chain] == LENGTH[chain] && state_errors[chain] == 0 && output_errors[chain] == 0;
      $display("%5d  %6d  %8d  %6d  %11d  %11d  %13d  %s", chain, LENGTH[chain], measured_length[chain],
               PARITY[chain], state_errors[chain], first_wrong[chain], output_errors[chain], good ? "" : "FAIL");
      if (!good) begin
        failed++;
      end
    end
    if (failed) begin
      $error("scan shift: %0d of %0d chains differ from the chain order", failed, CHAINS);
    end else begin
      $display("scan shift: every chain shifts as the chain order predicts");
    end
    $finish;
  end

endmodule

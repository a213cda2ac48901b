// AXI4-Lite master
module cxd_tb_axi (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        cfg_rst_n,
  input  int          core_cycle,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ABANDONED = -1;
  localparam int TIMEOUT = -2;
  localparam int TIMEOUT_CYCLES = 2000;

  int errors = 0;
  int accesses = 0;
  logic [31:0] rng = 32'h1234_5678;

  // random handshake timing
  bit random_timing = 0;

  // handshake edges of the last access, in core cycles
  int aw_cycle = 0;
  int ar_cycle = 0;
  int resp_cycle = 0;

  // outstanding accesses, for the stray response monitor
  bit write_open = 0;
  bit read_open = 0;
  int cfg_cycle = 0;
  int reset_seen = 0;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_delay();
    int pick;
    if (!random_timing) return 0;
    pick = random32() % 8;
    return pick < 4 ? 0 : pick - 3;
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d axi: %s", core_cycle, text);
  endtask

  // Wait for the core negedge after the next master edge, where the inputs change. The ready and valid
  // inputs of this module are taken just before each edge, so they then hold the cycle that ended there.
  realtime last_step = -1.0;

  task automatic step();
    do @(negedge core_clk); while (!axi_clk);
    last_step = $realtime;
  endtask

  // Start an access at once when the last one ended in this step.
  task automatic first_step();
    if ($realtime != last_step) step();
  endtask

  task automatic idle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  initial begin
    idle();
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
  end

  // count master edges
  always @(posedge axi_clk) cfg_cycle++;

  // Check, just before a master edge, that no response comes without an access and that readies are known.
  task automatic check_responses();
    if (!cfg_rst_n) reset_seen = cfg_cycle;
    if (cfg_rst_n && cfg_cycle > reset_seen + 6 && reset_seen > 0) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        error("AXI ready or valid unknown after reset");
      if (bvalid === 1'b1 && !write_open)
        error($sformatf("write response 0x%0h without a write", bresp));
      if (rvalid === 1'b1 && !read_open)
        error($sformatf("read response 0x%08h without a read", rdata));
    end
  endtask

  // Write one word; status is the response, ABANDONED or TIMEOUT.
  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output int status);
    int cycles;
    int aw_delay;
    int w_delay;
    int b_delay;
    int b_wait;
    bit aw_done;
    bit w_done;

    aw_delay = random_delay();
    w_delay = random_delay();
    b_delay = random_delay();
    cycles = 0;
    b_wait = 0;
    aw_done = 0;
    w_done = 0;
    status = TIMEOUT;
    accesses++;

    first_step();
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    write_open = 1;
    forever begin
      awvalid = !aw_done && cycles >= aw_delay;
      wvalid = !w_done && cycles >= w_delay;
      bready = b_wait >= b_delay;
      step();
      if (!cfg_rst_n) begin
        status = ABANDONED;
        break;
      end
      if (bvalid === 1'b1) begin
        if (!(aw_done && w_done)) error($sformatf("write response before address and data, 0x%04h", addr));
        if (bready) begin
          status = int'(bresp);
          resp_cycle = core_cycle;
          break;
        end
        b_wait++;
      end
      if (awvalid && awready === 1'b1) begin
        aw_done = 1;
        aw_cycle = core_cycle;
      end
      if (wvalid && wready === 1'b1) w_done = 1;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        error($sformatf("write 0x%04h timed out (address %0d, data %0d)", addr, aw_done, w_done));
        break;
      end
    end
    idle();
    write_open = 0;
  endtask

  // Write a list of {address, data} words, each offered while the one before waits for its response.
  task automatic write_list(ref logic [47:0] words [0:8191], input int count, output int failures);
    int next;
    int responses;
    int cycles;
    bit aw_done;
    bit w_done;

    next = 0;
    responses = 0;
    cycles = 0;
    aw_done = 0;
    w_done = 0;
    failures = 0;
    accesses += count;

    first_step();
    wstrb = 4'hF;
    write_open = 1;
    while (responses < count) begin
      if (next < count) begin
        awaddr = words[next][47:32];
        wdata = words[next][31:0];
      end
      awvalid = next < count && !aw_done;
      wvalid = next < count && !w_done;
      bready = 1'b1;
      step();
      if (!cfg_rst_n) begin
        failures += count - responses;
        break;
      end
      if (bvalid === 1'b1) begin
        if (bresp !== 2'b00) begin
          failures++;
          error($sformatf("write %0d of a list answered 0x%0h", responses, bresp));
        end
        responses++;
        cycles = 0;
      end
      if (awvalid && awready === 1'b1) begin
        aw_done = 1;
        aw_cycle = core_cycle;
      end
      if (wvalid && wready === 1'b1) w_done = 1;
      if (aw_done && w_done) begin
        next++;
        aw_done = 0;
        w_done = 0;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        error($sformatf("write %0d of a list timed out", responses));
        failures += count - responses;
        break;
      end
    end
    resp_cycle = core_cycle;
    idle();
    write_open = 0;
  endtask

  // Read one word.
  task automatic read(input logic [15:0] addr, output logic [31:0] data, output int status);
    int cycles;
    int ar_delay;
    int r_delay;
    int r_wait;
    bit ar_done;

    ar_delay = random_delay();
    r_delay = random_delay();
    cycles = 0;
    r_wait = 0;
    ar_done = 0;
    status = TIMEOUT;
    data = 'x;
    accesses++;

    first_step();
    araddr = addr;
    read_open = 1;
    forever begin
      arvalid = !ar_done && cycles >= ar_delay;
      rready = r_wait >= r_delay;
      step();
      if (!cfg_rst_n) begin
        status = ABANDONED;
        break;
      end
      if (rvalid === 1'b1) begin
        if (!ar_done) error($sformatf("read data before address, 0x%04h", addr));
        if (rready) begin
          status = int'(rresp);
          data = rdata;
          resp_cycle = core_cycle;
          break;
        end
        r_wait++;
      end
      if (arvalid && arready === 1'b1) begin
        ar_done = 1;
        ar_cycle = core_cycle;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        error($sformatf("read 0x%04h timed out (address %0d)", addr, ar_done));
        break;
      end
    end
    idle();
    read_open = 0;
  endtask

  // Offer a write and a read in the same cycle; write_first is 1 when the write answered first.
  task automatic write_and_read(input logic [15:0] write_addr, input logic [31:0] data,
                                input logic [15:0] read_addr, output logic [31:0] read_data,
                                output int write_status, output int read_status, output bit write_first);
    int cycles;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;

    cycles = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    write_status = TIMEOUT;
    read_status = TIMEOUT;
    write_first = 0;
    read_data = 'x;
    accesses += 2;

    first_step();
    awaddr = write_addr;
    wdata = data;
    wstrb = 4'hF;
    araddr = read_addr;
    write_open = 1;
    read_open = 1;
    forever begin
      awvalid = !aw_done;
      wvalid = !w_done;
      arvalid = !ar_done;
      bready = !b_done;
      rready = !r_done;
      step();
      if (bvalid === 1'b1 && bready) begin
        write_status = int'(bresp);
        b_done = 1;
        if (!r_done) write_first = 1;
      end
      if (rvalid === 1'b1 && rready) begin
        read_status = int'(rresp);
        read_data = rdata;
        r_done = 1;
      end
      if (awvalid && awready === 1'b1) aw_done = 1;
      if (wvalid && wready === 1'b1) w_done = 1;
      if (arvalid && arready === 1'b1) ar_done = 1;
      if (b_done && r_done) break;
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        error("write and read in the same cycle timed out");
        break;
      end
    end
    idle();
    write_open = 0;
    read_open = 0;
  endtask

endmodule

// Histogram epoch wrap unit testbench
module histogram_wrap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EPOCHS = 1 << 20;
  localparam int CLEAR_WAIT = 320;
  localparam int RECORD_GAP = 40;
  localparam int STEP_SETTLE = 16;
  localparam int FIRST_BIN = 37;
  localparam int SECOND_BIN = 52;
  localparam int LATE_BIN = 90;
  localparam int COUNT = 3;
  localparam int STALE_COUNT = 100;
  localparam int WRAP_PERIODS = 8;
  localparam int SPARE_BIN = 200;

  // ports
  logic             clk = 0;
  logic             rst_n = 0;
  logic             period_end = 0;
  logic             search_enable = 1;
  logic [3:0]       pri_shift = 4'd0;
  logic [4:0]       pri_depth = 5'd1;
  logic [11:0]      pri_peak = 12'(COUNT + 1);
  logic [31:0]      pri_epoch = 32'd1;
  logic             record_valid = 0;
  logic [31:0]      record_start = '0;
  logic [31:0]      record_end = '0;
  logic [15:0]      record_mask = '0;
  logic [11:0]      record_peak = '0;
  logic [7:0]       record_address = '0;
  logic             history_restart = 0;
  logic [19:0]      epoch;
  logic [3:0]       candidate_valid;
  logic [3:0][15:0] candidate_interval;
  logic [3:0][11:0] candidate_count;
  logic [4:0]       diff_dropped;
  logic             window_req = 0;
  logic             window_history = 0;
  logic [7:0]       window_index = '0;
  logic [1:0]       window_word = '0;
  logic             window_ack;
  logic [31:0]      window_data;

  top_pri dut (.*);

  always #0.5 clk = ~clk;

  int          errors;
  int          test_errors;
  string       test_name;
  logic [31:0] last_start;
  logic [19:0] seen_epoch;
  int          epoch_wraps;
  longint      advances;
  longint      drops;

  task automatic fail(input string message);
    errors++;
    test_errors++;
    if (test_errors <= 12) $error("%s: %s", test_name, message);
    else if (test_errors == 13) $display("%s: further errors of this test are counted only", test_name);
  endtask

  // follow the epoch, one step at a time
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      seen_epoch <= 20'd1;
    end else begin
      if ($isunknown(epoch)) fail("epoch unknown");
      else if (epoch != seen_epoch) begin
        if (epoch != 20'(seen_epoch + 20'd1))
          fail($sformatf("epoch went from %0d to %0d", seen_epoch, epoch));
        if (epoch == 20'd0) epoch_wraps++;
        advances++;
        seen_epoch <= epoch;
      end
      if ($isunknown(diff_dropped)) fail("diff_dropped unknown");
      else drops += diff_dropped;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset();
    rst_n = 0;
    period_end = 0;
    record_valid = 0;
    window_req = 0;
    history_restart = 0;
    cycles(8);
    rst_n = 1;
    record_address = '0;
    drops = 0;
    @(negedge clk);
    if (epoch !== 20'd1) fail($sformatf("epoch %0d after reset, expected 1", epoch));
  endtask

  // write one merged record
  task automatic record(input logic [31:0] start, input int after = RECORD_GAP);
    record_valid = 1;
    record_start = start;
    record_end = start + 32'd4;
    record_mask = 16'h0001;
    record_peak = 12'd100;
    @(negedge clk);
    record_valid = 0;
    record_address++;
    last_start = start;
    cycles(after);
  endtask

  // read one histogram bin through the window
  task automatic read_bin(input int bin, output logic [31:0] data);
    int waited = 0;
    window_req = 1;
    window_history = 0;
    window_index = 8'(bin);
    window_word = '0;
    @(negedge clk);
    window_req = 0;
    while (window_ack !== 1'b1) begin
      if (++waited > 100) begin
        fail($sformatf("no answer to a read of bin %0d", bin));
        data = 'x;
        return;
      end
      @(negedge clk);
    end
    data = window_data;
    @(negedge clk);
  endtask

  task automatic check_bin(input string where, input int bin, input int count, input int tag);
    logic [31:0] data;
    read_bin(bin, data);
    $display("  %s: %s, bin %0d reads tag %0d count %0d", test_name, where, bin, data[31:12], data[11:0]);
    if (data !== {20'(tag), 12'(count)})
      fail($sformatf("%s: bin %0d reads tag %0d count %0d, expected tag %0d count %0d", where, bin,
                     data[31:12], data[11:0], tag, count));
  endtask

  // every bin must read tag 0, count 0
  task automatic check_cleared(input string where);
    logic [31:0] data;
    int dirty = 0;
    for (int bin = 0; bin < 256; bin++) begin
      read_bin(bin, data);
      if (data !== 32'd0) begin
        dirty++;
        if (dirty <= 4)
          fail($sformatf("%s: bin %0d reads tag %0d count %0d, expected tag 0 count 0", where, bin,
                         data[31:12], data[11:0]));
      end
    end
    if (dirty > 4) fail($sformatf("%s: %0d bins not cleared in all", where, dirty));
    $display("  %s: %s, %0d of 256 bins not cleared", test_name, where, dirty);
  endtask

  task automatic check_candidates(input string where, input logic [3:0] valid, input int interval = 0,
                                  input int count = 0);
    if (candidate_valid !== valid) begin
      fail($sformatf("%s: candidate_valid %b, expected %b", where, candidate_valid, valid));
      return;
    end
    for (int i = 0; i < 4; i++)
      if (valid[i] && (candidate_interval[i] !== 16'(interval) || candidate_count[i] !== 12'(count)))
        fail($sformatf("%s: candidate %0d interval %0d count %0d, expected %0d count %0d", where, i,
                       candidate_interval[i], candidate_count[i], interval, count));
  endtask

  // Run period_end every cycle until the epoch is 8 short of the target, then step one period at a time,
  // because the epoch's own delay after period_end is not part of the interface.
  task automatic run_to(input int target);
    logic [19:0] near = 20'(target - 8);
    int steps = 0;
    longint start = advances;
    longint report = start + (1 << 18);
    if (epoch != near) begin
      period_end = 1;
      while (epoch != near) begin
        @(negedge clk);
        if (advances >= report) begin
          $display("  %s: epoch %0d, %0d advances", test_name, epoch, advances - start);
          report += 1 << 18;
        end
        if (advances - start > EPOCHS + 16) begin
          fail($sformatf("epoch %0d never reached %0d", epoch, near));
          period_end = 0;
          return;
        end
      end
      period_end = 0;
    end
    cycles(STEP_SETTLE);
    while (epoch != 20'(target)) begin
      if (++steps > 64 || epoch == 20'(target + 1)) begin
        fail($sformatf("stepping stopped at epoch %0d, target %0d", epoch, target));
        return;
      end
      period_end = 1;
      @(negedge clk);
      period_end = 0;
      cycles(STEP_SETTLE);
    end
    $display("  %s: epoch %0d after %0d advances (%0d single steps)", test_name, epoch, advances - start, steps);
  endtask

  // count a bin up in the current epoch
  task automatic fill_bin(input int bin, input int count);
    for (int n = 0; n < count; n++) record(last_start + 32'(bin));
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors = 0;
    $display("%s: start", name);
    pri_peak = 12'(COUNT + 1);
    reset();
    epoch_wraps = 0;
    advances = 0;
  endtask

  task automatic end_test();
    if (drops != 0) fail($sformatf("%0d differences dropped", drops));
    $display("%s: %s, %0d errors", test_name, (test_errors == 0) ? "PASS" : "FAIL", test_errors);
  endtask

  task automatic test_reset_clear();
    begin_test("reset_clear");
    pri_peak = 12'(COUNT);

    // a difference offered during the clear waits for it
    record(32'd1000, 0);
    record(32'd1000 + FIRST_BIN, CLEAR_WAIT);
    check_bin("difference during the clear", FIRST_BIN, 1, 1);

    // reach the peak, so that the candidate shows
    fill_bin(FIRST_BIN, COUNT - 1);
    check_bin("filled", FIRST_BIN, COUNT, 1);
    check_candidates("at the peak", 4'b0001, FIRST_BIN, COUNT);

    // a core reset clears bins and candidates
    reset();
    cycles(CLEAR_WAIT);
    check_candidates("after reset", 4'b0000);
    check_cleared("after reset");
    end_test();
  endtask

  // one wrap: fill a bin, wrap, land on its tag again, then add one difference
  task automatic wrap_round(input int round, input int bin);
    int tag = epoch;
    $display("%s: round %0d, bin %0d filled to %0d in epoch %0d", test_name, round, bin, COUNT, tag);
    fill_bin(bin, COUNT);
    check_bin($sformatf("round %0d filled", round), bin, COUNT, tag);
    check_candidates($sformatf("round %0d filled", round), 4'b0000);

    // stop on epoch 0 and offer a difference while the clear runs
    run_to(0);
    if (epoch_wraps != round) fail($sformatf("%0d epoch wraps seen, expected %0d", epoch_wraps, round));
    record(last_start + 32'(LATE_BIN), CLEAR_WAIT);
    check_bin($sformatf("round %0d difference at the wrap", round), LATE_BIN, 1, 0);

    // land on the stored tag exactly one wrap later
    run_to(tag);
    cycles(CLEAR_WAIT);
    check_bin($sformatf("round %0d on the old tag", round), bin, 0, 0);
    check_cleared($sformatf("round %0d on the old tag", round));
    check_candidates($sformatf("round %0d on the old tag", round), 4'b0000);

    // one difference must count 1, below the peak
    record(last_start + 32'(bin));
    check_bin($sformatf("round %0d one more difference", round), bin, 1, tag);
    check_candidates($sformatf("round %0d one more difference", round), 4'b0000);
  endtask

  task automatic test_wrap();
    begin_test("wrap");
    cycles(CLEAR_WAIT);
    record(32'd5000);

    // leave the wrap's clear far from the landing
    run_to(600);
    wrap_round(1, FIRST_BIN);

    // a second wrap clears as well
    wrap_round(2, SECOND_BIN);
    end_test();
  endtask

  // drive one record in the cycle that starts now
  task automatic put_record(input logic [31:0] start);
    record_valid = 1;
    record_start = start;
    record_end = start + 32'd4;
    record_mask = 16'h0001;
    record_peak = 12'd100;
    last_start = start;
  endtask

  // Drive a record and a period end in the given cycles (-1 for none) and return the cycles of the record's
  // bin read and of the epoch advance, or -1. The read is taken as the cycle before dut.update_stage[1] is
  // set, and the advance as the cycle before the epoch output changes. Both are used for timing only.
  task automatic drive(input int record_at, input logic [31:0] start, input int period_at, input int span,
                       output int read_at, output int moved_at);
    logic [19:0] from = epoch;
    read_at = -1;
    moved_at = -1;
    for (int k = 0; k <= span; k++) begin
      if (record_valid) begin
        record_valid = 0;
        record_address++;
      end
      period_end = 0;
      if (read_at < 0 && record_at >= 0 && k > record_at && dut.update_stage[1] === 1'b1) read_at = k - 1;
      if (moved_at < 0 && epoch != from) moved_at = k - 1;
      if (k == span) break;
      if (k == record_at) put_record(start);
      if (k == period_at) period_end = 1;
      @(negedge clk);
    end
  endtask

  // end sample periods that must not advance the epoch
  task automatic quiet_periods(input int count);
    int read_at;
    int moved_at;
    for (int n = 1; n <= count; n++) begin
      drive(-1, '0, 0, STEP_SETTLE, read_at, moved_at);
      if (moved_at >= 0)
        fail($sformatf("epoch advanced after %0d sample periods, PRI_EPOCH %0d", n, pri_epoch));
    end
  endtask

  // offer two differences to a bin from records in consecutive cycles
  task automatic record_pair(input int bin);
    int first = -1;
    int second = -1;
    for (int k = 0; k < RECORD_GAP; k++) begin
      if (record_valid) begin
        record_valid = 0;
        record_address++;
      end
      if (k > 0 && dut.update_stage[1] === 1'b1) begin
        if (first < 0) first = k;
        else if (second < 0) second = k;
      end
      if (k < 2) put_record(last_start + 32'(bin));
      @(negedge clk);
    end
    if (second >= 0) $display("  %s: pair to bin %0d, reads %0d cycles apart", test_name, bin, second - first);
    else $display("  %s: pair to bin %0d, %0d reads seen", test_name, bin, (first >= 0) ? 1 : 0);
  endtask

  // fill a bin in epoch 0 and keep it out of the candidate table
  task automatic fill_stale(input int bin);
    pri_peak = 12'hFFF;
    fill_bin(bin, STALE_COUNT);
    check_bin("stale fill", bin, STALE_COUNT, 0);
    check_candidates("stale fill", 4'b0000);
    pri_peak = 12'(COUNT + 1);
  endtask

  // Wrap onto a bin last written in epoch 0 of the pass before, with its update reading `lead` cycles before
  // the advance, and then fill the next round's bin.
  task automatic in_flight_round(input int round, input int bin, input int lead, input bit pair_first,
                                 input int next_bin);
    int read_at;
    int moved_at;
    int epoch_delay;
    int record_delay;
    int record_at;
    int period_at;
    int seen_lead;
    int count;
    string where;
    $display("%s: round %0d, bin %0d, read %0d cycles before the advance", test_name, round, bin, lead);

    // run fast to the epoch before the last
    pri_epoch = 32'd1;
    run_to(EPOCHS - 2);

    // Slow the epoch down and wait before the next period end, because a new PRI_EPOCH need not apply in
    // the cycle it is set.
    pri_epoch = 32'(WRAP_PERIODS);
    cycles(STEP_SETTLE);
    quiet_periods(WRAP_PERIODS - 1);
    drive(-1, '0, 0, STEP_SETTLE, read_at, moved_at);
    epoch_delay = moved_at;
    if (epoch !== 20'(EPOCHS - 1) || moved_at < 0) begin
      fail($sformatf("epoch %0d after %0d slow sample periods, expected %0d, last period %s", epoch,
                     WRAP_PERIODS, EPOCHS - 1, (moved_at < 0) ? "did not advance" : "advanced"));
      return;
    end

    // time a spare difference from record to bin read
    drive(0, last_start + 32'(SPARE_BIN), -1, RECORD_GAP, read_at, moved_at);
    record_delay = read_at;
    if (read_at < 0) begin
      fail("spare difference never read its bin");
      return;
    end
    $display("  %s: record to read %0d cycles, period end to advance %0d cycles", test_name, record_delay,
             epoch_delay);

    // place the wrap's advance so that the bin's update reads `lead` cycles before it
    quiet_periods(WRAP_PERIODS - 1);
    record_at = (epoch_delay > record_delay + lead) ? epoch_delay - record_delay - lead : 0;
    period_at = record_at + record_delay + lead - epoch_delay;
    drive(record_at, last_start + 32'(bin), period_at, CLEAR_WAIT, read_at, moved_at);
    if (moved_at < 0 || epoch !== 20'd0) begin
      fail($sformatf("epoch %0d after the last sample period, expected 0", epoch));
      return;
    end
    if (epoch_wraps != round + 1) fail($sformatf("%0d epoch wraps seen, expected %0d", epoch_wraps, round + 1));
    if (read_at < 0) begin
      fail($sformatf("difference to bin %0d never read its bin", bin));
      return;
    end
    seen_lead = moved_at - read_at;
    $display("  %s: bin %0d read %0d cycles before the advance, %0d planned", test_name, bin, seen_lead, lead);

    // An update that reads at or before the advance is discarded and then cleared. One held back past the
    // advance must wait for the whole clear and then counts 1.
    if (seen_lead < 0 && seen_lead > -256)
      fail($sformatf("bin %0d read %0d cycles after the advance, during the clear", bin, -seen_lead));
    count = (seen_lead < 0) ? 1 : 0;
    where = $sformatf("round %0d after the clear", round);
    check_bin(where, bin, count, 0);
    if (count == 0) check_cleared(where);
    check_candidates(where, 4'b0000);

    // count on from the RAM, then forward within a pair
    if (!pair_first) begin
      record(last_start + 32'(bin));
      count++;
      where = $sformatf("round %0d one difference", round);
      check_bin(where, bin, count, 0);
      check_candidates(where, 4'b0000);
    end
    record_pair(bin);
    count += 2;
    where = $sformatf("round %0d back-to-back pair", round);
    check_bin(where, bin, count, 0);
    check_candidates(where, 4'b0000);
    if (epoch !== 20'd0) fail($sformatf("epoch %0d before the next fill, expected 0", epoch));

    if (next_bin >= 0) fill_stale(next_bin);
  endtask

  task automatic test_in_flight();
    begin_test("in_flight");
    cycles(CLEAR_WAIT);
    record(32'd7000);

    // the first wrap opens epoch 0 for the first stale bin
    run_to(0);
    cycles(CLEAR_WAIT);
    fill_stale(FIRST_BIN);

    in_flight_round(1, FIRST_BIN, 0, 0, SECOND_BIN);
    in_flight_round(2, SECOND_BIN, 2, 1, LATE_BIN);
    in_flight_round(3, LATE_BIN, 1, 1, -1);
    end_test();
  endtask

  initial begin
    automatic string name;
    if (!$value$plusargs("test=%s", name)) name = "all";
    errors = 0;
    last_start = '0;
    case (name)
      "reset_clear": test_reset_clear();
      "wrap": test_wrap();
      "in_flight": test_in_flight();
      "all": begin
        test_reset_clear();
        test_wrap();
        test_in_flight();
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

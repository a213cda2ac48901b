// Pass-through driver and checker
module cxd_tb_thru (
  input  logic         thru_clk,
  input  logic         thru_rst_n,
  input  int           core_cycle,
  output logic [255:0] in_data,
  output logic [15:0]  in_ctrl,
  input  logic [255:0] out_data,
  input  logic [15:0]  out_ctrl
);

  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  logic [31:0] rng = 32'h2545_F491;

  int thru_cycle = 0;
  int low_edge = -1;
  int high_edge = -1;
  bit reset_done = 0;
  int words_checked = 0;
  int first_pass = -1;
  bit passing = 0;

  // words driven in the last three cycles, newest first
  logic [255:0] data_history [3];
  logic [15:0] ctrl_history [3];

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d thru cycle %0d: %s", core_cycle, thru_cycle, text);
  endtask

  initial begin
    in_data = '0;
    in_ctrl = '0;
    for (int i = 0; i < 3; i++) begin
      data_history[i] = 'x;
      ctrl_history[i] = 'x;
    end
    forever begin
      @(negedge thru_clk);
      check();

      // Drive a fresh word with a nonzero control field; the outputs come from flops, so this is safe here.
      for (int i = 0; i < 8; i++) in_data[32 * i +: 32] = random32();
      in_ctrl = 16'(random32()) | 16'h1;
      data_history[2] = data_history[1];
      ctrl_history[2] = ctrl_history[1];
      data_history[1] = data_history[0];
      ctrl_history[1] = ctrl_history[0];
      data_history[0] = in_data;
      ctrl_history[0] = in_ctrl;
    end
  end

  // count edges and the reset seen at each
  always @(posedge thru_clk) begin
    thru_cycle++;
    if (thru_rst_n === 1'b0 && (low_edge < 0 || high_edge >= low_edge)) low_edge = thru_cycle;
    if (thru_rst_n === 1'b1 && low_edge >= 0 && high_edge < low_edge) begin
      high_edge = thru_cycle;
      reset_done = 1;
      passing = 0;
      first_pass = -1;
    end
  end

  // The output must be the input of two cycles before, with the control bits cleared around a reset.
  task automatic check();
    bit in_reset;
    int since;
    if (!reset_done) return;
    in_reset = high_edge < low_edge;
    since = thru_cycle - high_edge;
    if (in_reset) begin
      if (thru_cycle >= low_edge + 6 && out_ctrl !== '0)
        error($sformatf("thru_out_ctrl %04h during reset", out_ctrl));
      return;
    end
    if (since <= 3) begin
      if (out_ctrl !== '0) error($sformatf("thru_out_ctrl %04h %0d cycles after reset", out_ctrl, since));
      return;
    end
    if (!passing && since <= 15 && out_ctrl === '0) return;
    if (!passing) begin
      passing = 1;
      first_pass = since;
    end
    if (out_ctrl !== ctrl_history[1] || out_data !== data_history[1]) begin
      error($sformatf("pass-through word %04h/%h, expected %04h/%h", out_ctrl, out_data[31:0],
                      ctrl_history[1], data_history[1][31:0]));
      return;
    end
    words_checked++;
  endtask

endmodule

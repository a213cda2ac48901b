// Partition registers
module seg_regs
  import cxd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [12:2] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        answer_valid,
  output logic [31:0] answer_data,

  output logic [6:0]  ctrl,
  output logic [2:0]  env_shift,
  output logic [2:0]  dec_shift,
  output logic [3:0]  stf_threshold,
  output logic [7:0]  stf_hold,
  output logic [15:0] corr_threshold,
  output logic [31:0] corr_ref_enable,
  output logic [23:0] pulse_high,
  output logic [23:0] pulse_low,
  output logic [15:0] pulse_min_width,

  input  logic        tag_error,
  input  logic        overrun,
  input  logic [2:0]  event_drops,
  input  logic        desc_drop,
  input  logic        job_done,
  input  logic        dec_valid,
  input  logic        sample_taken,
  input  logic [7:0]  pulse_write_pointer,
  input  logic [6:0]  corr_rotation,

  output logic        ref_req,
  output logic        ref_write,
  output logic [7:0]  ref_word,
  output logic [1:0]  ref_lane,
  output logic [31:0] ref_wdata,
  input  logic        ref_ack,
  input  logic [31:0] ref_rdata,

  output logic        history_req,
  output logic [7:0]  history_entry,
  input  logic        history_ack,
  input  logic [63:0] history_data
);

  // register word offsets
  localparam logic [8:0] ID            = 9'h000;
  localparam logic [8:0] CTRL          = 9'h001;
  localparam logic [8:0] DSP           = 9'h002;
  localparam logic [8:0] STF           = 9'h003;
  localparam logic [8:0] CORR_THR      = 9'h004;
  localparam logic [8:0] CORR_REF_EN   = 9'h005;
  localparam logic [8:0] PULSE_HI      = 9'h006;
  localparam logic [8:0] PULSE_LO      = 9'h007;
  localparam logic [8:0] PULSE_MINW    = 9'h008;
  localparam logic [8:0] STATUS        = 9'h009;
  localparam logic [8:0] CNT_TAG_ERR   = 9'h00A;
  localparam logic [8:0] CNT_OVERRUN   = 9'h00B;
  localparam logic [8:0] CNT_EVT_DROP  = 9'h00C;
  localparam logic [8:0] CNT_DESC_DROP = 9'h00D;
  localparam logic [8:0] CNT_JOBS      = 9'h00E;
  localparam logic [8:0] CNT_DEC       = 9'h00F;
  localparam logic [8:0] CNT_SMP       = 9'h010;
  localparam logic [8:0] PULSE_WPTR    = 9'h011;
  localparam logic [8:0] CORR_ROT      = 9'h012;

  localparam logic [31:0] ID_VALUE = {16'hC5D0, 8'(JOB_BUDGET), 8'(LANES)};

  // latch the request
  logic        pending;
  logic        issued;
  logic        request_write;
  logic [12:2] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // decode the target
  logic       to_reference;
  logic       to_history;
  logic       to_register;
  logic [8:0] index;
  logic       local_done;
  logic       register_write;

  assign to_reference   = request_addr[12];
  assign to_history     = (request_addr[12:11] == 2'b01);
  assign to_register    = (request_addr[12:11] == 2'b00);
  assign index          = request_addr[10:2];
  assign local_done     = pending && !issued && (to_register || (to_history && request_write));
  assign register_write = pending && !issued && to_register && request_write;

  // track the one outstanding request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      issued      <= 1'b0;
      ref_req     <= 1'b0;
      history_req <= 1'b0;
    end else begin
      ref_req     <= 1'b0;
      history_req <= 1'b0;
      if (cfg_req) begin
        pending <= 1'b1;
      end else if (local_done || ref_ack || history_ack) begin
        pending <= 1'b0;
        issued  <= 1'b0;
      end else if (pending && !issued) begin
        issued      <= 1'b1;
        ref_req     <= to_reference;
        history_req <= to_history;
      end
    end
  end

  assign ref_write     = request_write;
  assign ref_word      = request_addr[11:4];
  assign ref_lane      = request_addr[3:2];
  assign ref_wdata     = request_wdata;
  assign history_entry = request_addr[10:3];

  // hold the configuration
  seg_setting #(.WIDTH(7), .RESET(7'h7F)) u_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && (index == CTRL)),
    .data      (request_wdata[6:0]),
    .value     (ctrl)
  );

  seg_setting #(.WIDTH(6), .RESET({3'd6, 3'd3})) u_dsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && (index == DSP)),
    .data      ({request_wdata[10:8], request_wdata[2:0]}),
    .value     ({dec_shift, env_shift})
  );

  seg_setting #(.WIDTH(12), .RESET({8'h10, 4'h8})) u_stf (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && (index == STF)),
    .data      ({request_wdata[15:8], request_wdata[3:0]}),
    .value     ({stf_hold, stf_threshold})
  );

  seg_setting #(.WIDTH(16), .RESET(16'h2000)) u_corr_thr (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && (index == CORR_THR)),
    .data      (request_wdata[15:0]),
    .value     (corr_threshold)
  );

  seg_setting #(.WIDTH(32), .RESET(32'h3F)) u_corr_ref_en (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && (index == CORR_REF_EN)),
    .data      (request_wdata),
    .value     (corr_ref_enable)
  );

  seg_setting #(.WIDTH(24), .RESET(24'h010000)) u_pulse_hi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && (index == PULSE_HI)),
    .data      (request_wdata[23:0]),
    .value     (pulse_high)
  );

  seg_setting #(.WIDTH(24), .RESET(24'h008000)) u_pulse_lo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && (index == PULSE_LO)),
    .data      (request_wdata[23:0]),
    .value     (pulse_low)
  );

  seg_setting #(.WIDTH(16), .RESET(16'd1)) u_pulse_minw (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && (index == PULSE_MINW)),
    .data      (request_wdata[15:0]),
    .value     (pulse_min_width)
  );

  // raise the status flags
  // A flag set in the cycle of a clearing write stays set.
  logic [3:0] status;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set   = {desc_drop, (event_drops != 3'd0), overrun, tag_error};
  assign status_clear = (register_write && (index == STATUS)) ? request_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // count events
  logic [31:0] count_tag_error;
  logic [31:0] count_overrun;
  logic [31:0] count_event_drop;
  logic [31:0] count_desc_drop;
  logic [31:0] count_jobs;
  logic [31:0] count_dec;
  logic [31:0] count_samples;

  seg_counter u_count_tag_error (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (register_write && (index == CNT_TAG_ERR)),
    .increment (tag_error),
    .value     (count_tag_error)
  );

  seg_counter u_count_overrun (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (register_write && (index == CNT_OVERRUN)),
    .increment (overrun),
    .value     (count_overrun)
  );

  seg_counter #(.STEP(3)) u_count_event_drop (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (register_write && (index == CNT_EVT_DROP)),
    .increment (event_drops),
    .value     (count_event_drop)
  );

  seg_counter u_count_desc_drop (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (register_write && (index == CNT_DESC_DROP)),
    .increment (desc_drop),
    .value     (count_desc_drop)
  );

  seg_counter u_count_jobs (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (register_write && (index == CNT_JOBS)),
    .increment (job_done),
    .value     (count_jobs)
  );

  seg_counter u_count_dec (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (register_write && (index == CNT_DEC)),
    .increment (dec_valid),
    .value     (count_dec)
  );

  seg_counter u_count_samples (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (register_write && (index == CNT_SMP)),
    .increment (sample_taken),
    .value     (count_samples)
  );

  // select the register read
  logic [31:0] register_data;

  always_comb begin
    case (index)
      ID:            register_data = ID_VALUE;
      CTRL:          register_data = {25'd0, ctrl};
      DSP:           register_data = {21'd0, dec_shift, 5'd0, env_shift};
      STF:           register_data = {16'd0, stf_hold, 4'd0, stf_threshold};
      CORR_THR:      register_data = {16'd0, corr_threshold};
      CORR_REF_EN:   register_data = corr_ref_enable;
      PULSE_HI:      register_data = {8'd0, pulse_high};
      PULSE_LO:      register_data = {8'd0, pulse_low};
      PULSE_MINW:    register_data = {16'd0, pulse_min_width};
      STATUS:        register_data = {28'd0, status};
      CNT_TAG_ERR:   register_data = count_tag_error;
      CNT_OVERRUN:   register_data = count_overrun;
      CNT_EVT_DROP:  register_data = count_event_drop;
      CNT_DESC_DROP: register_data = count_desc_drop;
      CNT_JOBS:      register_data = count_jobs;
      CNT_DEC:       register_data = count_dec;
      CNT_SMP:       register_data = count_samples;
      PULSE_WPTR:    register_data = {24'd0, pulse_write_pointer};
      CORR_ROT:      register_data = {25'd0, corr_rotation};
      default:       register_data = 32'd0;
    endcase
  end

  // answer the request
  // A write is answered with 0, and the reference RAM gives 0 for its own writes.
  assign answer_valid = local_done || ref_ack || history_ack;

  always_comb begin
    if (history_ack) begin
      answer_data = request_addr[2] ? history_data[63:32] : history_data[31:0];
    end else if (ref_ack) begin
      answer_data = ref_rdata;
    end else if (request_write) begin
      answer_data = 32'd0;
    end else begin
      answer_data = register_data;
    end
  end

endmodule

// Segment partition
module cxd_seg (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [23:0] smp_data,
  input  logic [1:0]  smp_sub,
  input  logic [31:0] ts_count,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // register the reset at the port
  logic reset_port;

  always_ff @(posedge core_clk) begin
    reset_port <= rst_n;
  end

  // copy the reset for each unit
  // Each copy drives one unit, to keep the fanout of any reset flop small.
  logic reset_boundary;
  logic reset_intake;
  logic reset_stf;
  logic reset_pulse;
  logic reset_decide;
  logic reset_regs;
  logic reset_corr;

  always_ff @(posedge core_clk) begin
    reset_boundary <= reset_port;
    reset_intake   <= reset_port;
    reset_stf      <= reset_port;
    reset_pulse    <= reset_port;
    reset_decide   <= reset_port;
    reset_regs     <= reset_port;
    reset_corr     <= reset_port;
  end

  // hold the ports shut for 8 cycles after reset
  logic [3:0] settle;
  logic       ports_open;

  assign ports_open = settle[3];

  always_ff @(posedge core_clk) begin
    if (!reset_boundary) begin
      settle <= '0;
    end else if (!ports_open) begin
      settle <= settle + 1'b1;
    end
  end

  // register the inputs
  logic        smp_valid_in;
  logic [23:0] smp_data_in;
  logic [1:0]  smp_sub_in;
  logic [31:0] ts_count_in;
  logic        cfg_req_in;
  logic        cfg_write_in;
  logic [12:2] cfg_addr_in;
  logic [31:0] cfg_wdata_in;
  logic        desc_ready_in;
  logic        evt_ready_in;

  always_ff @(posedge core_clk) begin
    if (!reset_boundary) begin
      smp_valid_in  <= 1'b0;
      cfg_req_in    <= 1'b0;
      desc_ready_in <= 1'b0;
      evt_ready_in  <= 1'b0;
    end else begin
      smp_valid_in  <= smp_valid;
      cfg_req_in    <= cfg_req;
      desc_ready_in <= desc_ready;
      evt_ready_in  <= evt_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    smp_data_in  <= smp_data;
    smp_sub_in   <= smp_sub;
    ts_count_in  <= ts_count;
    cfg_write_in <= cfg_write;
    cfg_addr_in  <= cfg_addr[12:2];
    cfg_wdata_in <= cfg_wdata;
  end

  // configuration
  logic [6:0]  ctrl;
  logic [2:0]  env_shift;
  logic [2:0]  dec_shift;
  logic [3:0]  stf_threshold;
  logic [7:0]  stf_hold;
  logic [15:0] corr_threshold;
  logic [31:0] corr_ref_enable;
  logic [23:0] pulse_high;
  logic [23:0] pulse_low;
  logic [15:0] pulse_min_width;

  // process the samples
  logic        smp_room;
  logic        sample_valid;
  logic [1:0]  sample_sub;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [31:0] sample_ts;
  logic [23:0] sample_env;
  logic        dec_valid;
  logic [1:0]  dec_sub;
  logic [7:0]  dec_i;
  logic [7:0]  dec_q;
  logic [31:0] dec_ts;
  logic        sample_taken;
  logic        tag_error;

  seg_intake u_intake (
    .clk          (core_clk),
    .rst_n        (reset_intake),
    .test_mode    (test_mode),
    .smp_valid    (smp_valid_in),
    .smp_data     (smp_data_in),
    .smp_sub      (smp_sub_in),
    .ts_count     (ts_count_in),
    .smp_room     (smp_room),
    .enable       (ctrl[0]),
    .env_shift    (env_shift),
    .dec_shift    (dec_shift),
    .sample_valid (sample_valid),
    .sample_sub   (sample_sub),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_ts    (sample_ts),
    .sample_env   (sample_env),
    .dec_valid    (dec_valid),
    .dec_sub      (dec_sub),
    .dec_i        (dec_i),
    .dec_q        (dec_q),
    .dec_ts       (dec_ts),
    .sample_taken (sample_taken),
    .tag_error    (tag_error)
  );

  // detect short training fields
  logic        stf_valid;
  logic [1:0]  stf_sub;
  logic [31:0] stf_ts;
  logic [23:0] stf_metric;

  seg_stf u_stf (
    .clk          (core_clk),
    .rst_n        (reset_stf),
    .enable       (ctrl[1]),
    .threshold    (stf_threshold),
    .hold         (stf_hold),
    .sample_valid (sample_valid),
    .sample_sub   (sample_sub),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_ts    (sample_ts),
    .sample_env   (sample_env),
    .stf_valid    (stf_valid),
    .stf_sub      (stf_sub),
    .stf_ts       (stf_ts),
    .stf_metric   (stf_metric)
  );

  // correlate with the references
  logic        ref_req;
  logic        ref_write;
  logic [7:0]  ref_word;
  logic [1:0]  ref_lane;
  logic [31:0] ref_wdata;
  logic        ref_ack;
  logic [31:0] ref_rdata;
  logic        peak_valid;
  logic [1:0]  peak_sub;
  logic [4:0]  peak_ref;
  logic [4:0]  peak_lane;
  logic [31:0] peak_ts;
  logic [13:0] peak_mag;
  logic        job_done;
  logic        overrun;
  logic [6:0]  rotation;

  seg_corr u_corr (
    .clk        (core_clk),
    .rst_n      (reset_corr),
    .test_mode  (test_mode),
    .dec_valid  (dec_valid),
    .dec_sub    (dec_sub),
    .dec_i      (dec_i),
    .dec_q      (dec_q),
    .dec_ts     (dec_ts),
    .enable     (ctrl[2]),
    .ref_enable (corr_ref_enable),
    .threshold  (corr_threshold),
    .ref_req    (ref_req),
    .ref_write  (ref_write),
    .ref_word   (ref_word),
    .ref_lane   (ref_lane),
    .ref_wdata  (ref_wdata),
    .ref_ack    (ref_ack),
    .ref_rdata  (ref_rdata),
    .peak_valid (peak_valid),
    .peak_sub   (peak_sub),
    .peak_ref   (peak_ref),
    .peak_lane  (peak_lane),
    .peak_ts    (peak_ts),
    .peak_mag   (peak_mag),
    .job_done   (job_done),
    .overrun    (overrun),
    .rotation   (rotation)
  );

  // detect pulses
  logic        desc_send;
  logic [63:0] desc_word;
  logic        desc_drop;
  logic        pulse_valid;
  logic [1:0]  pulse_sub;
  logic [31:0] pulse_start;
  logic [15:0] pulse_width;
  logic [7:0]  pulse_peak;
  logic [7:0]  pulse_write_pointer;
  logic        history_req;
  logic [7:0]  history_entry;
  logic        history_ack;
  logic [63:0] history_data;

  seg_pulse u_pulse (
    .clk           (core_clk),
    .rst_n         (reset_pulse),
    .test_mode     (test_mode),
    .enable        (ctrl[3]),
    .high          (pulse_high),
    .low           (pulse_low),
    .min_width     (pulse_min_width),
    .sample_valid  (sample_valid),
    .sample_sub    (sample_sub),
    .sample_ts     (sample_ts),
    .sample_env    (sample_env),
    .desc_ready    (desc_ready_in && ports_open),
    .desc_send     (desc_send),
    .desc_word     (desc_word),
    .desc_drop     (desc_drop),
    .pulse_valid   (pulse_valid),
    .pulse_sub     (pulse_sub),
    .pulse_start   (pulse_start),
    .pulse_width   (pulse_width),
    .pulse_peak    (pulse_peak),
    .write_pointer (pulse_write_pointer),
    .history_req   (history_req),
    .history_entry (history_entry),
    .history_ack   (history_ack),
    .history_data  (history_data)
  );

  // queue the events
  logic        evt_send;
  logic [63:0] evt_word;
  logic [2:0]  event_drops;

  seg_decide u_decide (
    .clk          (core_clk),
    .rst_n        (reset_decide),
    .test_mode    (test_mode),
    .stf_events   (ctrl[4]),
    .sync_events  (ctrl[5]),
    .pulse_events (ctrl[6]),
    .stf_valid    (stf_valid),
    .stf_sub      (stf_sub),
    .stf_ts       (stf_ts),
    .stf_metric   (stf_metric),
    .peak_valid   (peak_valid),
    .peak_sub     (peak_sub),
    .peak_ref     (peak_ref),
    .peak_lane    (peak_lane),
    .peak_ts      (peak_ts),
    .peak_mag     (peak_mag),
    .pulse_valid  (pulse_valid),
    .pulse_sub    (pulse_sub),
    .pulse_start  (pulse_start),
    .pulse_width  (pulse_width),
    .pulse_peak   (pulse_peak),
    .evt_ready    (evt_ready_in && ports_open),
    .evt_send     (evt_send),
    .evt_word     (evt_word),
    .drops        (event_drops)
  );

  // serve the registers
  logic        answer_valid;
  logic [31:0] answer_data;

  seg_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (reset_regs),
    .test_mode           (test_mode),
    .cfg_req             (cfg_req_in),
    .cfg_write           (cfg_write_in),
    .cfg_addr            (cfg_addr_in),
    .cfg_wdata           (cfg_wdata_in),
    .answer_valid        (answer_valid),
    .answer_data         (answer_data),
    .ctrl                (ctrl),
    .env_shift           (env_shift),
    .dec_shift           (dec_shift),
    .stf_threshold       (stf_threshold),
    .stf_hold            (stf_hold),
    .corr_threshold      (corr_threshold),
    .corr_ref_enable     (corr_ref_enable),
    .pulse_high          (pulse_high),
    .pulse_low           (pulse_low),
    .pulse_min_width     (pulse_min_width),
    .tag_error           (tag_error),
    .overrun             (overrun),
    .event_drops         (event_drops),
    .desc_drop           (desc_drop),
    .job_done            (job_done),
    .dec_valid           (dec_valid),
    .sample_taken        (sample_taken),
    .pulse_write_pointer (pulse_write_pointer),
    .corr_rotation       (rotation),
    .ref_req             (ref_req),
    .ref_write           (ref_write),
    .ref_word            (ref_word),
    .ref_lane            (ref_lane),
    .ref_wdata           (ref_wdata),
    .ref_ack             (ref_ack),
    .ref_rdata           (ref_rdata),
    .history_req         (history_req),
    .history_entry       (history_entry),
    .history_ack         (history_ack),
    .history_data        (history_data)
  );

  // register the outputs
  always_ff @(posedge core_clk) begin
    if (!reset_boundary) begin
      smp_ready  <= 1'b0;
      cfg_ack    <= 1'b0;
      desc_valid <= 1'b0;
      evt_valid  <= 1'b0;
    end else begin
      smp_ready  <= smp_room && ports_open;
      cfg_ack    <= answer_valid;
      desc_valid <= desc_send;
      evt_valid  <= evt_send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer_valid) begin
      cfg_rdata <= answer_data;
    end
    desc_data <= desc_word;
    evt_data  <= evt_word;
  end

  // The chains are stitched in the layout flow.
  assign scan_out = '0;

  // Address bits [1:0] are ignored.
  logic unused;

  assign unused = ^{scan_en, scan_in, cfg_addr[1:0]};

endmodule

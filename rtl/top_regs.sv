// Top registers, AXI4-Lite slave and partition request buses
module top_regs (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             core_open,
  input  logic             cfg_phase,
  input  logic             cfg_rst_n,
  input  logic             test_mode,
  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [15:0]      s_axi_araddr,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [3:0]       seg_cfg_req,
  output logic [3:0]       seg_cfg_write,
  output logic [3:0][12:0] seg_cfg_addr,
  output logic [3:0][31:0] seg_cfg_wdata,
  input  logic [3:0]       seg_cfg_ack,
  input  logic [3:0][31:0] seg_cfg_rdata,
  output logic [4:0]       ctrl,
  output logic [15:0]      merge_gap,
  output logic [3:0]       pri_shift,
  output logic [4:0]       pri_depth,
  output logic [11:0]      pri_peak,
  output logic [31:0]      pri_epoch,
  output logic [15:0]      pri_tol,
  output logic [3:0][31:0] pattern_width,
  output logic [3:0][31:0] pattern_pri,
  output logic [3:0][31:0] pattern_count,
  input  logic [31:0]      ts_count,
  input  logic [19:0]      epoch,
  input  logic [3:0][7:0]  pattern_state,
  input  logic [3:0]       candidate_valid,
  input  logic [3:0][15:0] candidate_interval,
  input  logic [3:0][11:0] candidate_count,
  input  logic [2:0]       alerts_raised,
  input  logic [2:0]       alerts_dropped,
  input  logic [4:0]       diff_dropped,
  input  logic             merged_closed,
  input  logic             closed_early,
  input  logic             desc_taken,
  input  logic             event_dropped,
  output logic [7:0]       record_address,
  output logic             history_restart,
  output logic             window_req,
  output logic             window_history,
  output logic [7:0]       window_index,
  output logic [1:0]       window_word,
  input  logic             window_ack,
  input  logic [31:0]      window_data
);

  localparam logic [31:0] ID_VALUE = 32'h4358_4401;

  typedef enum logic [2:0] {
    HUB_IDLE,
    HUB_TOP,
    HUB_RAM,
    HUB_SEGMENT,
    HUB_DONE
  } hub_t;

  logic             cfg_phase_q;
  logic             cfg_clk;
  logic             cfg_reset_n;
  logic             cfg_open;

  logic             req;
  logic             req_write;
  logic [15:0]      req_address;
  logic [31:0]      req_wdata;
  logic             resp_valid;
  logic [31:0]      resp_data;
  logic             resp_taken;

  hub_t             hub;
  logic             hub_write;
  logic [15:2]      hub_address;
  logic [31:0]      hub_wdata;
  logic             discard;
  logic             take;
  logic             core_busy;
  logic             core_ready;
  logic [1:0]       segment;
  logic [3:0]       seg_ack;
  logic [3:0][31:0] seg_rdata;

  logic             reg_write;
  logic [10:0]      reg_word;
  logic [31:0]      reg_wdata;
  logic             config_write;
  logic             config_clk;
  logic [3:0]       status;
  logic [3:0]       status_set;
  logic [31:0]      read_value;
  logic [31:0]      cnt_alert;
  logic [31:0]      cnt_alert_ovf;
  logic [31:0]      cnt_diff_drop;
  logic [31:0]      cnt_merged;
  logic [31:0]      cnt_desc;
  logic [3:0]       pattern_enable;
  logic [3:0][7:0]  pattern_needed;

  // Register cfg_phase in a flop that no reset touches, so that no reset stops or changes cfg_clk.
  always_ff @(posedge core_clk) begin
    cfg_phase_q <= cfg_phase;
  end

  cxd_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_phase_q),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  cxd_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_reset_n)
  );

  top_reset_hold u_cfg_hold (
    .clk   (cfg_clk),
    .rst_n (cfg_reset_n),
    .open  (cfg_open)
  );

  top_axi_slave u_axi (
    .clk           (cfg_clk),
    .rst_n         (cfg_reset_n),
    .open          (cfg_open),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_reset_n  (core_reset_n),
    .core_ready    (core_ready),
    .core_busy     (core_busy),
    .req           (req),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_wdata     (req_wdata),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_taken    (resp_taken)
  );

  // A strobe from the configuration clock counts only in the core cycle that ends on its own edge.
  assign take       = req & cfg_phase_q & (hub == HUB_IDLE);
  assign core_busy  = (hub != HUB_IDLE);
  assign core_ready = core_open & ~core_busy;
  assign segment    = 2'(hub_address[15:13] - 3'd1);

  // serve one request at a time
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      hub        <= HUB_IDLE;
      discard    <= 1'b0;
      resp_valid <= 1'b0;
    end else begin
      case (hub)
        HUB_IDLE: begin
          discard <= 1'b0;
          if (take) begin
            hub <= (req_address[15:13] != 3'd0) ? HUB_SEGMENT : HUB_TOP;
          end
        end
        HUB_TOP: begin
          hub <= (!hub_write && (hub_address[12] || hub_address[12:10] == 3'b010)) ? HUB_RAM : HUB_DONE;
        end
        HUB_RAM: begin
          if (window_ack) begin
            hub <= HUB_DONE;
          end
        end
        HUB_SEGMENT: begin
          if (seg_ack[segment]) begin
            hub <= HUB_DONE;
          end
        end
        default: begin
          if (discard || !cfg_reset_n || (resp_taken && cfg_phase_q)) begin
            hub        <= HUB_IDLE;
            resp_valid <= 1'b0;
          end else begin
            resp_valid <= 1'b1;
          end
        end
      endcase
      if (!cfg_reset_n) begin
        discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      hub_write   <= req_write;
      hub_address <= req_address[15:2];
      hub_wdata   <= req_wdata;
    end
  end

  // register each partition's answer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      seg_ack <= '0;
    end else begin
      seg_ack <= seg_cfg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    seg_rdata <= seg_cfg_rdata;
  end

  // collect the answer
  always_ff @(posedge core_clk) begin
    if (hub == HUB_TOP) begin
      resp_data <= hub_write ? 32'b0 : read_value;
    end else if (hub == HUB_RAM && window_ack) begin
      resp_data <= window_data;
    end else if (hub == HUB_SEGMENT && seg_ack[segment]) begin
      resp_data <= seg_rdata[segment];
    end
  end

  // drive each partition's request bus from its own flops
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      seg_cfg_req <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        seg_cfg_req[k] <= take & (req_address[15:13] == 3'(k + 1));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (take && req_address[15:13] == 3'(k + 1)) begin
        seg_cfg_write[k] <= req_write;
        seg_cfg_addr[k]  <= req_address[12:0];
        seg_cfg_wdata[k] <= req_wdata;
      end
    end
  end

  // ask for a RAM window word
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      window_req <= 1'b0;
    end else begin
      window_req <= (hub == HUB_TOP) & ~hub_write & (hub_address[12] | (hub_address[12:10] == 3'b010));
    end
  end

  always_ff @(posedge core_clk) begin
    if (hub == HUB_TOP) begin
      window_history <= hub_address[12];
      window_index   <= hub_address[12] ? hub_address[11:4] : hub_address[9:2];
      window_word    <= hub_address[3:2];
    end
  end

  // write top registers one cycle after the request
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= (hub == HUB_TOP) & hub_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hub == HUB_TOP) begin
      reg_word  <= hub_address[12:2];
      reg_wdata <= hub_wdata;
    end
  end

  // open the configuration gate for a write, and through reset
  assign config_write = reg_write & ((reg_word == 11'd1) | ((reg_word >= 11'd3) & (reg_word <= 11'd6))
                      | ((reg_word[10:4] == 7'd1) & (reg_word[1:0] != 2'd3)));

  cxd_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_write | ~core_reset_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  // configuration registers
  always_ff @(posedge config_clk) begin
    if (!core_reset_n) begin
      ctrl           <= 5'h07;
      merge_gap      <= 16'd8;
      pri_shift      <= 4'd0;
      pri_depth      <= 5'd8;
      pri_peak       <= 12'd4;
      pri_epoch      <= 32'h0010_0000;
      pri_tol        <= 16'd2;
      pattern_width  <= '0;
      pattern_pri    <= '0;
      pattern_enable <= '0;
      pattern_needed <= '0;
    end else if (reg_write) begin
      case (reg_word)
        11'd1: ctrl <= reg_wdata[4:0];
        11'd3: merge_gap <= reg_wdata[15:0];
        11'd4: begin
          pri_shift <= reg_wdata[3:0];
          pri_depth <= reg_wdata[8:4];
          pri_peak  <= reg_wdata[27:16];
        end
        11'd5: pri_epoch <= reg_wdata;
        11'd6: pri_tol <= reg_wdata[15:0];
        default: begin
          for (int p = 0; p < 4; p++) begin
            if (reg_word == 11'(16 + 4 * p)) begin
              pattern_width[p] <= reg_wdata;
            end
            if (reg_word == 11'(17 + 4 * p)) begin
              pattern_pri[p] <= reg_wdata;
            end
            if (reg_word == 11'(18 + 4 * p)) begin
              pattern_enable[p] <= reg_wdata[31];
              pattern_needed[p] <= reg_wdata[7:0];
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pattern_count[p] = {pattern_enable[p], 23'b0, pattern_needed[p]};
    end
  end

  // counters
  top_counter #(.STEP (3)) u_cnt_alert (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .clear  (reg_write & (reg_word == 11'd8)),
    .amount (alerts_raised),
    .value  (cnt_alert)
  );

  top_counter #(.STEP (3)) u_cnt_alert_ovf (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .clear  (reg_write & (reg_word == 11'd9)),
    .amount (alerts_dropped),
    .value  (cnt_alert_ovf)
  );

  top_counter #(.STEP (5)) u_cnt_diff_drop (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .clear  (reg_write & (reg_word == 11'd10)),
    .amount (diff_dropped),
    .value  (cnt_diff_drop)
  );

  top_counter #(.STEP (1)) u_cnt_merged (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .clear  (history_restart),
    .amount (merged_closed),
    .value  (cnt_merged)
  );

  top_counter #(.STEP (1)) u_cnt_desc (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .clear  (reg_write & (reg_word == 11'd12)),
    .amount (desc_taken),
    .value  (cnt_desc)
  );

  // The merged history ring writes at the low byte of its counter.
  assign history_restart = reg_write & (reg_word == 11'd11);
  assign record_address  = cnt_merged[7:0];

  // keep a status bit set when it is raised in the cycle of its clearing write
  assign status_set = {event_dropped, closed_early, diff_dropped != 5'd0, alerts_dropped != 3'd0};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status <= '0;
    end else if (reg_write && reg_word == 11'd7) begin
      status <= (status & ~reg_wdata[3:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    case (hub_address[12:2])
      11'd0:  read_value = ID_VALUE;
      11'd1:  read_value = {27'b0, ctrl};
      11'd2:  read_value = ts_count;
      11'd3:  read_value = {16'b0, merge_gap};
      11'd4:  read_value = {4'b0, pri_peak, 7'b0, pri_depth, pri_shift};
      11'd5:  read_value = pri_epoch;
      11'd6:  read_value = {16'b0, pri_tol};
      11'd7:  read_value = {28'b0, status};
      11'd8:  read_value = cnt_alert;
      11'd9:  read_value = cnt_alert_ovf;
      11'd10: read_value = cnt_diff_drop;
      11'd11: read_value = cnt_merged;
      11'd12: read_value = cnt_desc;
      11'd13: read_value = {12'b0, epoch};
      default: begin
        for (int p = 0; p < 4; p++) begin
          if (hub_address[12:2] == 11'(16 + 4 * p)) begin
            read_value = pattern_width[p];
          end
          if (hub_address[12:2] == 11'(17 + 4 * p)) begin
            read_value = pattern_pri[p];
          end
          if (hub_address[12:2] == 11'(18 + 4 * p)) begin
            read_value = pattern_count[p];
          end
          if (hub_address[12:2] == 11'(19 + 4 * p)) begin
            read_value = {24'b0, pattern_state[p]};
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (hub_address[12:2] == 11'(32 + i)) begin
            read_value = {candidate_valid[i], 3'b0, candidate_count[i], candidate_interval[i]};
          end
        end
      end
    endcase
  end

endmodule

// AXI4-Lite slave on the configuration clock
module top_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        core_reset_n,
  input  logic        core_ready,
  input  logic        core_busy,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_data,
  output logic        resp_taken
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] aw_address;
  logic [15:0] ar_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        start_write;
  logic        start_read;
  logic        outside;
  logic        finish;
  logic        idle_next;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire  = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  // serve a write first when both addresses are held
  assign start_write = (state == IDLE) & aw_held & w_held;
  assign start_read  = (state == IDLE) & ar_held & ~aw_held & ~w_held;
  assign outside     = start_write ? (aw_address >= 16'hA000) : (ar_address >= 16'hA000);

  assign aw_held_next = (aw_held & ~start_write) | aw_fire;
  assign w_held_next  = (w_held & ~start_write) | w_fire;
  assign ar_held_next = (ar_held & ~start_read) | ar_fire;

  // hold each channel until its access starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_address <= s_axi_awaddr;
    end
    if (w_fire) begin
      w_data   <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_fire) begin
      ar_address <= s_axi_araddr;
    end
  end

  // A core reset ends an access that waits on the core side with SLVERR.
  assign finish = (state == WAIT) & core_reset_n & resp_valid & ~resp_taken;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_write) begin
          state_next = ((w_strobe != 4'hF) || outside) ? WRITE_RESPONSE : ISSUE;
        end else if (start_read) begin
          state_next = outside ? READ_RESPONSE : ISSUE;
        end
      end
      ISSUE: begin
        if (!core_reset_n || core_ready) begin
          state_next = core_reset_n ? WAIT : (req_write ? WRITE_RESPONSE : READ_RESPONSE);
        end
      end
      WAIT: begin
        if (!core_reset_n || finish) begin
          state_next = req_write ? WRITE_RESPONSE : READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axi_bready) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (s_axi_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // latch the access
  always_ff @(posedge clk) begin
    if (start_write) begin
      req_write   <= 1'b1;
      req_address <= aw_address;
      req_wdata   <= w_data;
    end else if (start_read) begin
      req_write   <= 1'b0;
      req_address <= ar_address;
    end
  end

  // send one request and take one answer, each for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req        <= 1'b0;
      resp_taken <= 1'b0;
    end else begin
      req        <= (state == ISSUE) & core_reset_n & core_ready;
      resp_taken <= finish;
    end
  end

  // answer on B or R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else if (state_next == WRITE_RESPONSE && state != WRITE_RESPONSE) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= (state == WAIT && finish) ? OKAY : SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= '0;
    end else if (state_next == READ_RESPONSE && state != READ_RESPONSE) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= (state == WAIT && finish) ? OKAY : SLVERR;
      s_axi_rdata  <= (state == WAIT && finish) ? resp_data : 32'b0;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // accept a new address only while idle, and not before the core side has dropped an abandoned request
  assign idle_next = (state_next == IDLE) & open & ~core_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= idle_next & ~aw_held_next & ~ar_held_next;
      s_axi_wready  <= idle_next & ~w_held_next & (~ar_held_next | aw_held_next);
      s_axi_arready <= idle_next & ~ar_held_next & ~aw_held_next & ~w_held_next;
    end
  end

endmodule

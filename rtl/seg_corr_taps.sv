// Correlator reference RAM and tap broadcast
module seg_corr_taps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        tap_read,
  input  logic [7:0]  tap_word,
  input  logic        tap_advance,
  output logic [7:0]  tap,

  input  logic        ref_req,
  input  logic        ref_write,
  input  logic [7:0]  ref_word,
  input  logic [1:0]  ref_lane,
  input  logic [31:0] ref_wdata,
  output logic        ref_ack,
  output logic [31:0] ref_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT_RAM,
    WAIT_DATA,
    MERGE,
    WRITE
  } state_t;

  // hold the software request
  state_t      state;
  logic        soft_write;
  logic [7:0]  soft_word;
  logic [1:0]  soft_lane;
  logic [31:0] soft_wdata;

  always_ff @(posedge clk) begin
    if (ref_req && (state == IDLE)) begin
      soft_write <= ref_write;
      soft_word  <= ref_word;
      soft_lane  <= ref_lane;
      soft_wdata <= ref_wdata;
    end
  end

  // step the software access
  // Tap reads own the RAM in their cycle, so a software read or write waits one cycle.
  logic soft_read_issue;
  logic soft_write_issue;

  assign soft_read_issue  = (state == READ) && !tap_read;
  assign soft_write_issue = (state == WRITE) && !tap_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (ref_req) begin
            state <= READ;
          end
        end
        READ: begin
          if (soft_read_issue) begin
            state <= WAIT_RAM;
          end
        end
        WAIT_RAM: begin
          state <= WAIT_DATA;
        end
        WAIT_DATA: begin
          state <= MERGE;
        end
        MERGE: begin
          state <= soft_write ? WRITE : IDLE;
        end
        WRITE: begin
          if (soft_write_issue) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // drive the RAM from flops
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= tap_read || soft_read_issue || soft_write_issue;
    end
  end

  always_ff @(posedge clk) begin
    ram_write   <= soft_write_issue;
    ram_address <= tap_read ? tap_word : soft_word;
  end

  cxd_ram_256x128 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // register the word for software
  logic         soft_clk;
  logic [127:0] soft_data;

  cxd_clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (state == WAIT_DATA),
    .test_enable (test_mode),
    .gated_clk   (soft_clk)
  );

  always_ff @(posedge soft_clk) begin
    soft_data <= ram_read_data;
  end

  // merge the written part
  logic merge_clk;

  cxd_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((state == MERGE) && soft_write),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (soft_lane == 2'(j)) begin
        ram_write_data[32*j +: 32] <= soft_wdata;
      end else begin
        ram_write_data[32*j +: 32] <= soft_data[32*j +: 32];
      end
    end
  end

  // answer software
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_ack <= 1'b0;
    end else begin
      ref_ack <= ((state == MERGE) && !soft_write) || soft_write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == MERGE) && !soft_write) begin
      ref_rdata <= soft_data[{soft_lane, 5'd0} +: 32];
    end else if (soft_write_issue) begin
      ref_rdata <= 32'd0;
    end
  end

  // register the tap word
  logic         tap_issued;
  logic         tap_arrived;
  logic         word_clk;
  logic [127:0] tap_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_issued  <= 1'b0;
      tap_arrived <= 1'b0;
    end else begin
      tap_issued  <= tap_read;
      tap_arrived <= tap_issued;
    end
  end

  cxd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tap_arrived),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    tap_data <= ram_read_data;
  end

  // select the tap of this cycle
  // Every job advances exactly 128 times, so the index is back at 0 when the next job starts.
  logic [3:0] tap_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_index <= 4'd0;
    end else if (tap_advance) begin
      tap_index <= tap_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_advance) begin
      tap <= tap_data[{tap_index, 3'd0} +: 8];
    end
  end

endmodule

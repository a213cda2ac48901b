// Correlator sample history
module seg_corr_history #(
  parameter int STAMP_DEPTH = 36,
  parameter int STAMP_BITS  = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  dec_valid,
  input  logic [1:0]            dec_sub,
  input  logic [7:0]            dec_i,
  input  logic [7:0]            dec_q,

  input  logic                  request_0,
  input  logic [5:0]            request_word_0,
  output logic                  grant_0,
  output logic                  fill_0,
  input  logic                  request_1,
  input  logic [5:0]            request_word_1,
  output logic                  grant_1,
  output logic                  fill_1,
  output logic [255:0]          fill_word,

  output logic                  batch_ready,
  output logic [7:0]            batch_ring_base,
  output logic [STAMP_BITS-1:0] batch_stamp_base
);

  localparam int LANES = cxd_pkg::LANES;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_MERGE,
    OWNER_FEED_0,
    OWNER_FEED_1
  } owner_t;

  // count the samples of each subchannel
  logic [7:0] written [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        written[s] <= 8'd0;
      end
    end else if (dec_valid) begin
      written[dec_sub] <= written[dec_sub] + 8'd1;
    end
  end

  // hold the sample until its word is merged
  // The merge ends four cycles after its read, well inside the 12 cycles between decimated samples.
  logic        pending;
  logic        pending_read;
  logic [5:0]  pending_word;
  logic [3:0]  pending_slot;
  logic [15:0] pending_sample;
  logic        merge_write;

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      pending_word   <= {dec_sub, written[dec_sub][7:4]};
      pending_slot   <= written[dec_sub][3:0];
      pending_sample <= {dec_i, dec_q};
    end
  end

  // clear the ring after reset
  // Samples before the first of a subchannel must read as zero.
  logic       clearing;
  logic [5:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_word <= 6'd0;
    end else if (clearing) begin
      clear_word <= clear_word + 6'd1;
      if (clear_word == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  // choose the access of this cycle
  // A merge write owns the cycle in which the read register holds its word, so it comes first.
  logic   issue_read;
  logic   issue_write;
  logic   read_merge;
  owner_t issue_owner;
  logic   ram_enable;
  logic   ram_write;
  logic [5:0] ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  owner_t owner_issued;
  owner_t owner_read;
  owner_t owner_held;

  assign merge_write = (owner_held == OWNER_MERGE);
  assign read_merge  = !clearing && !merge_write && pending && !pending_read;
  assign grant_0     = !clearing && !merge_write && !read_merge && request_0;
  assign grant_1     = !clearing && !merge_write && !read_merge && !request_0 && request_1;
  assign issue_write = clearing || merge_write;
  assign issue_read  = read_merge || grant_0 || grant_1;

  always_comb begin
    if (read_merge) begin
      issue_owner = OWNER_MERGE;
    end else if (grant_0) begin
      issue_owner = OWNER_FEED_0;
    end else if (grant_1) begin
      issue_owner = OWNER_FEED_1;
    end else begin
      issue_owner = OWNER_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_read <= 1'b0;
    end else if (dec_valid) begin
      pending      <= 1'b1;
      pending_read <= 1'b0;
    end else if (merge_write) begin
      pending      <= 1'b0;
      pending_read <= 1'b0;
    end else if (read_merge) begin
      pending_read <= 1'b1;
    end
  end

  // drive the RAM from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
    end else begin
      ram_enable <= issue_write || issue_read;
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= issue_write;
    if (clearing) begin
      ram_address <= clear_word;
    end else if (merge_write || read_merge) begin
      ram_address <= pending_word;
    end else if (grant_0) begin
      ram_address <= request_word_0;
    end else begin
      ram_address <= request_word_1;
    end
  end

  // merge the sample into its word
  logic write_data_clk;

  cxd_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (test_mode),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    for (int j = 0; j < 16; j++) begin
      if (clearing) begin
        ram_write_data[16*j +: 16] <= 16'd0;
      end else if (pending_slot == 4'(j)) begin
        ram_write_data[16*j +: 16] <= pending_sample;
      end else begin
        ram_write_data[16*j +: 16] <= fill_word[16*j +: 16];
      end
    end
  end

  cxd_ram_64x256 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // register the read word and tell its owner
  logic fill_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_issued <= OWNER_NONE;
      owner_read   <= OWNER_NONE;
      owner_held   <= OWNER_NONE;
    end else begin
      owner_issued <= issue_owner;
      owner_read   <= owner_issued;
      owner_held   <= owner_read;
    end
  end

  cxd_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (owner_read != OWNER_NONE),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_word <= ram_read_data;
  end

  assign fill_0 = (owner_held == OWNER_FEED_0);
  assign fill_1 = (owner_held == OWNER_FEED_1);

  // close a batch when subchannel 3 completes it
  logic [4:0] batch_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_fill       <= 5'd0;
      batch_ready      <= 1'b0;
      batch_ring_base  <= 8'd0;
      batch_stamp_base <= '0;
    end else begin
      batch_ready <= 1'b0;
      if (batch_ready) begin
        batch_ring_base <= batch_ring_base + 8'(LANES);
        if (32'(batch_stamp_base) + LANES >= STAMP_DEPTH) begin
          batch_stamp_base <= STAMP_BITS'(32'(batch_stamp_base) + LANES - STAMP_DEPTH);
        end else begin
          batch_stamp_base <= STAMP_BITS'(32'(batch_stamp_base) + LANES);
        end
      end
      if (dec_valid && (dec_sub == 2'd3)) begin
        if (batch_fill == 5'(LANES - 1)) begin
          batch_fill  <= 5'd0;
          batch_ready <= 1'b1;
        end else begin
          batch_fill <= batch_fill + 5'd1;
        end
      end
    end
  end

endmodule

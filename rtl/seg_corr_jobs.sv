// Correlator job table
module seg_corr_jobs #(
  parameter int STAMP_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  enable,
  input  logic [31:0]           ref_enable,

  input  logic                  batch_ready,
  input  logic [7:0]            batch_ring_base,
  input  logic [STAMP_BITS-1:0] batch_stamp_base,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [4:0]            head_ref,
  output logic [1:0]            head_sub,
  output logic [7:0]            head_ring_base,
  output logic [STAMP_BITS-1:0] head_stamp_base,
  output logic                  restart,

  output logic                  overrun,
  output logic [6:0]            rotation
);

  localparam int BUDGET = cxd_pkg::JOB_BUDGET;
  localparam int REFS   = cxd_pkg::REFS;

  typedef struct packed {
    logic                  valid;
    logic                  old;
    logic [31:0]           mask;
    logic [4:0]            ref_index;
    logic [1:0]            sub;
    logic [4:0]            remaining;
    logic [7:0]            ring_base;
    logic [STAMP_BITS-1:0] stamp_base;
  } batch_t;

  // find the lowest enabled reference
  function automatic logic [4:0] lowest(input logic [31:0] mask);
    lowest = 5'd0;
    for (int r = REFS - 1; r >= 0; r--) begin
      if (mask[r]) begin
        lowest = 5'(r);
      end
    end
  endfunction

  // find the next enabled reference, wrapping to the lowest
  function automatic logic [4:0] following(input logic [31:0] mask, input logic [4:0] current);
    logic [31:0] above;
    above = mask & (32'hFFFF_FFFE << current);
    if (above != 32'd0) begin
      following = lowest(above);
    end else begin
      following = lowest(mask);
    end
  endfunction

  // follow changes of the enable mask
  logic [31:0] mask_now;
  logic [31:0] mask_before;
  logic        changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_now    <= 32'd0;
      mask_before <= 32'd0;
    end else begin
      mask_now    <= ref_enable;
      mask_before <= mask_now;
    end
  end

  assign changed = (mask_now != mask_before);

  // take a ready batch into the accept stage
  logic                  accepting;
  logic                  counting;
  logic [31:0]           accept_mask;
  logic [6:0]            accept_pointer;
  logic [7:0]            accept_ring_base;
  logic [STAMP_BITS-1:0] accept_stamp_base;
  logic [4:0]            accept_ref;
  logic [4:0]            accept_steps;
  logic [4:0]            accept_count;
  logic [6:0]            pointer;
  logic [5:0]            enabled;
  logic [7:0]            pairs;
  logic [7:0]            advanced;
  logic                  insert;

  always_comb begin
    enabled = 6'd0;
    for (int r = 0; r < REFS; r++) begin
      enabled = enabled + 6'(accept_mask[r]);
    end
  end

  assign pairs    = {enabled, 2'b00};
  assign advanced = 8'(accept_pointer) + 8'(BUDGET);
  assign insert   = accepting && !counting && (accept_steps == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting    <= 1'b0;
      counting     <= 1'b0;
    end else if (batch_ready && enable) begin
      accepting <= 1'b1;
      counting  <= 1'b1;
    end else if (counting) begin
      counting <= 1'b0;
      if (enabled == 6'd0) begin
        accepting <= 1'b0;
      end
    end else if (insert) begin
      accepting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_ready && enable) begin
      accept_mask       <= mask_now;
      accept_pointer    <= changed ? 7'd0 : pointer;
      accept_ring_base  <= batch_ring_base;
      accept_stamp_base <= batch_stamp_base;
    end else if (counting) begin
      accept_ref   <= lowest(accept_mask);
      accept_steps <= accept_pointer[6:2];
      if (pairs > 8'(BUDGET)) begin
        accept_count <= 5'(BUDGET);
      end else begin
        accept_count <= 5'(pairs);
      end
    end else if (accept_steps != 5'd0) begin
      accept_ref   <= following(accept_mask, accept_ref);
      accept_steps <= accept_steps - 5'd1;
    end
  end

  // advance the rotation pointer by the budget
  always_ff @(posedge clk) begin
    if (!rst_n || changed) begin
      pointer <= 7'd0;
    end else if (counting && (pairs > 8'(BUDGET))) begin
      if (advanced >= pairs) begin
        pointer <= 7'(advanced - pairs);
      end else begin
        pointer <= 7'(advanced);
      end
    end
  end

  assign rotation = pointer;

  // keep the running batch and the one behind it
  // A batch still holding jobs when the batch after next is ready loses them as overruns.
  batch_t run;
  batch_t behind;
  batch_t run_next;
  batch_t behind_next;
  batch_t stepped;
  batch_t accepted;
  logic   kill;
  logic [4:0] skipped;

  assign kill = batch_ready && run.valid && run.old;

  always_comb begin
    stepped = run;
    stepped.remaining = run.remaining - 5'd1;
    stepped.sub       = run.sub + 2'd1;
    if (run.sub == 2'd3) begin
      stepped.ref_index = following(run.mask, run.ref_index);
    end
    if (run.remaining == 5'd1) begin
      stepped.valid = 1'b0;
    end
  end

  always_comb begin
    accepted.valid      = 1'b1;
    accepted.old        = 1'b0;
    accepted.mask       = accept_mask;
    accepted.ref_index  = accept_ref;
    accepted.sub        = accept_pointer[1:0];
    accepted.remaining  = accept_count;
    accepted.ring_base  = accept_ring_base;
    accepted.stamp_base = accept_stamp_base;
  end

  always_comb begin
    run_next    = pop ? stepped : run;
    behind_next = behind;
    skipped     = 5'd0;
    if (kill) begin
      skipped     = run_next.valid ? run_next.remaining : 5'd0;
      run_next    = behind;
      behind_next = '0;
    end
    if (batch_ready) begin
      run_next.old    = 1'b1;
      behind_next.old = 1'b1;
    end
    if (!run_next.valid) begin
      run_next    = behind_next;
      behind_next = '0;
    end
    if (insert) begin
      if (run_next.valid) begin
        behind_next = accepted;
      end else begin
        run_next = accepted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run     <= '0;
      behind  <= '0;
      restart <= 1'b0;
    end else begin
      run     <= run_next;
      behind  <= behind_next;
      restart <= kill;
    end
  end

  assign head_valid      = run.valid;
  assign head_ref        = run.ref_index;
  assign head_sub        = run.sub;
  assign head_ring_base  = run.ring_base;
  assign head_stamp_base = run.stamp_base;

  // count out the skipped jobs, one per cycle
  logic [4:0] skip_count;
  logic [5:0] skip_total;

  assign skip_total = 6'(skip_count) + 6'(skipped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_count <= 5'd0;
      overrun    <= 1'b0;
    end else begin
      overrun <= (skip_total != 6'd0);
      if (skip_total != 6'd0) begin
        skip_count <= 5'(skip_total - 6'd1);
      end
    end
  end

endmodule

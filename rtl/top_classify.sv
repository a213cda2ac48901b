// Radar pattern classifier
module top_classify (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             classify_enable,
  input  logic             cand_bypass,
  input  logic [3:0][31:0] pattern_width,
  input  logic [3:0][31:0] pattern_pri,
  input  logic [3:0][31:0] pattern_count,
  input  logic [15:0]      pri_tol,
  input  logic [3:0]       candidate_valid,
  input  logic [3:0][15:0] candidate_interval,
  input  logic             fold_valid,
  input  logic [31:0]      fold_start,
  input  logic [31:0]      fold_end,
  input  logic [15:0]      fold_mask,
  input  logic [3:0]       fold_target,
  input  logic [3:0]       fold_joined,
  input  logic [3:0]       fold_closed,
  output logic             alert_valid,
  output logic [3:0]       alert_patterns,
  output logic [15:0]      alert_mask,
  output logic [31:0]      alert_start,
  output logic [7:0]       alert_width,
  output logic [3:0][7:0]  pattern_state
);

  // interval outcome of one difference for one pattern
  typedef struct packed {
    logic coincident;
    logic counts;
  } outcome_t;

  logic [3:0][3:0]  marks;
  logic [3:0][31:0] last_start;

  logic             one_valid;
  logic [31:0]      one_start;
  logic [15:0]      one_mask;
  logic [31:0]      one_width;
  logic [3:0][31:0] one_state_diff;
  logic [31:0]      one_ahead_diff;
  logic [31:0]      two_ahead_diff;
  logic [3:0]       one_marks;
  logic             one_same_ahead;
  logic             one_same_two;
  logic [3:0]       one_home;

  logic             two_valid;
  logic [31:0]      two_start;
  logic [15:0]      two_mask;
  logic [7:0]       two_width;
  logic [3:0]       two_width_ok;
  outcome_t [3:0]   two_state;
  outcome_t [3:0]   two_ahead;
  outcome_t [3:0]   two_two_ahead;
  logic [3:0]       two_marks;
  logic             two_same_ahead;
  logic             two_same_two;
  logic [3:0]       two_home;

  logic [3:0]       counted_ahead;
  logic [3:0]       counted_two_ahead;

  logic [3:0][16:0] near_low;
  logic [3:0][16:0] near_high;

  logic [3:0]       joined_marks;
  logic [3:0]       home_one_renamed;
  logic [3:0]       home_two_renamed;
  logic [3:0]       width_ok;
  outcome_t [3:0]   state_outcome;
  outcome_t [3:0]   ahead_outcome;
  outcome_t [3:0]   two_ahead_outcome;
  logic [3:0]       counted;
  logic [3:0]       raised;
  logic [3:0][7:0]  count_next;

  // follow a merged pulse through joins, and lose it when its slot closes
  function automatic logic [3:0] rename(input logic [3:0] home, input logic [3:0] joined, input logic [3:0] target,
                                        input logic [3:0] closed);
    if (|(home & joined)) begin
      return target;
    end else if (|(home & closed)) begin
      return 4'b0;
    end else begin
      return home;
    end
  endfunction

  // test a difference against the tolerance windows of the candidates
  function automatic logic near(input logic [15:0] difference);
    logic hit;
    hit = 1'b0;
    for (int c = 0; c < 4; c++) begin
      hit = hit | (candidate_valid[c] & ($signed({1'b0, difference}) >= $signed(near_low[c]))
                                      & ({1'b0, difference} <= near_high[c]));
    end
    return hit;
  endfunction

  function automatic outcome_t judge(input logic [31:0] difference, input logic [31:0] pri);
    outcome_t result;
    logic     below;
    logic     above;
    below             = $signed(difference) < $signed({16'b0, pri[15:0]});
    above             = $signed(difference) > $signed({16'b0, pri[31:16]});
    result.coincident = below;
    result.counts     = ~below & ~above & (cand_bypass | near(difference[15:0]));
    return result;
  endfunction

  // prepare the candidate windows
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      near_low[c]  <= {1'b0, candidate_interval[c]} - {1'b0, pri_tol};
      near_high[c] <= {1'b0, candidate_interval[c]} + {1'b0, pri_tol};
    end
  end

  // stage one: width and differences to the last counted starts
  assign home_one_renamed = rename(one_home, fold_joined, fold_target, fold_closed);
  assign home_two_renamed = rename(two_home, fold_joined, fold_target, fold_closed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    one_start      <= fold_start;
    one_mask       <= fold_mask;
    one_width      <= fold_end - fold_start;
    one_ahead_diff <= fold_start - one_start;
    two_ahead_diff <= fold_start - two_start;
    one_home       <= fold_target;
    one_same_ahead <= one_valid & (|(one_home & fold_joined));
    one_same_two   <= two_valid & (|(two_home & fold_joined));
    for (int p = 0; p < 4; p++) begin
      one_state_diff[p] <= fold_start - last_start[p];
    end
  end

  // Marks that the two descriptors ahead set in this cycle and the next are added at the decision.
  always_comb begin
    joined_marks = '0;
    for (int k = 0; k < 4; k++) begin
      if (fold_joined[k]) begin
        joined_marks = joined_marks | marks[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    one_marks <= joined_marks;
  end

  // stage two: width range and interval outcomes
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      width_ok[p]          = (one_width[31:16] == 16'b0)
                           & (one_width[15:0] >= pattern_width[p][15:0])
                           & (one_width[15:0] <= pattern_width[p][31:16]);
      state_outcome[p]     = judge(one_state_diff[p], pattern_pri[p]);
      ahead_outcome[p]     = judge(one_ahead_diff, pattern_pri[p]);
      two_ahead_outcome[p] = judge(two_ahead_diff, pattern_pri[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      two_valid <= 1'b0;
    end else begin
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    two_start      <= one_start;
    two_mask       <= one_mask;
    two_width      <= (one_width[31:8] != 24'b0) ? 8'hFF : one_width[7:0];
    two_width_ok   <= width_ok;
    two_state      <= state_outcome;
    two_ahead      <= ahead_outcome;
    two_two_ahead  <= two_ahead_outcome;
    two_marks      <= one_marks;
    two_same_ahead <= one_same_ahead;
    two_same_two   <= one_same_two;
    two_home       <= home_one_renamed;
  end

  // stage three: count, and raise an alert when a pattern completes
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic     marked;
      logic     pass;
      outcome_t outcome;
      logic [7:0] count_plus;
      marked = two_marks[p] | (two_same_ahead & counted_ahead[p]) | (two_same_two & counted_two_ahead[p]);
      pass   = two_valid & classify_enable & pattern_count[p][31] & two_width_ok[p] & ~marked;
      if (counted_ahead[p]) begin
        outcome = two_ahead[p];
      end else if (counted_two_ahead[p]) begin
        outcome = two_two_ahead[p];
      end else begin
        outcome = two_state[p];
      end
      count_plus    = pattern_state[p] + 8'd1;
      count_next[p] = outcome.counts ? count_plus : 8'd1;
      counted[p]    = pass & ~outcome.coincident;
      raised[p]     = counted[p] & (count_next[p] == pattern_count[p][7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pattern_state     <= '0;
      last_start        <= '0;
      counted_ahead     <= '0;
      counted_two_ahead <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (counted[p]) begin
          pattern_state[p] <= raised[p] ? 8'd0 : count_next[p];
          last_start[p]    <= two_start;
        end
      end
      counted_ahead     <= counted;
      counted_two_ahead <= counted_ahead;
    end
  end

  // keep the counted marks of each slot through joins and closes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [3:0] kept;
        if (fold_target[k]) begin
          kept = joined_marks;
        end else if (fold_closed[k] || fold_joined[k]) begin
          kept = '0;
        end else begin
          kept = marks[k];
        end
        marks[k] <= kept | (home_two_renamed[k] ? counted : 4'b0);
      end
    end
  end

  // register the alert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_valid    <= 1'b0;
      alert_patterns <= '0;
    end else begin
      alert_valid    <= |raised;
      alert_patterns <= raised;
    end
  end

  always_ff @(posedge clk) begin
    if (|raised) begin
      alert_mask  <= two_mask;
      alert_start <= two_start;
      alert_width <= two_width;
    end
  end

endmodule

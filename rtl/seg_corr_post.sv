// Correlator peak search
module seg_corr_post #(
  parameter int STAMP_DEPTH = 36,
  parameter int STAMP_BITS  = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [15:0]           threshold,
  input  logic                  scan_early,
  input  logic                  scan_last_early,
  input  logic [4:0]            post_ref,
  input  logic [1:0]            post_sub,
  input  logic [STAMP_BITS-1:0] post_stamp_base,
  input  logic signed [19:0]    result_real,
  input  logic signed [19:0]    result_imag,
  input  logic [22:0]           result_power,

  output logic                  stamp_read,
  output logic [1:0]            stamp_sub,
  output logic [STAMP_BITS-1:0] stamp_index,
  input  logic [31:0]           stamp,

  output logic                  peak_valid,
  output logic [1:0]            peak_sub,
  output logic [4:0]            peak_ref,
  output logic [4:0]            peak_lane,
  output logic [31:0]           peak_ts,
  output logic [13:0]           peak_mag,
  output logic                  job_done
);

  // register the scan controls
  logic       scan;
  logic       scan_last;
  logic [4:0] scan_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan      <= 1'b0;
      scan_last <= 1'b0;
      scan_lane <= 5'd0;
    end else begin
      scan      <= scan_early;
      scan_last <= scan_last_early;
      if (scan) begin
        scan_lane <= scan_last ? 5'd0 : scan_lane + 5'd1;
      end
    end
  end

  // take the magnitudes
  logic        magnitude_valid;
  logic        magnitude_last;
  logic [4:0]  magnitude_lane;
  logic [18:0] magnitude_real;
  logic [18:0] magnitude_imag;
  logic [22:0] magnitude_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= scan;
    end
  end

  always_ff @(posedge clk) begin
    if (scan) begin
      magnitude_last  <= scan_last;
      magnitude_lane  <= scan_lane;
      magnitude_real  <= 19'(result_real[19] ? -result_real : result_real);
      magnitude_imag  <= 19'(result_imag[19] ? -result_imag : result_imag);
      magnitude_power <= result_power;
    end
  end

  // form the partial products
  // Each square is split at bit 10 and the threshold product at bit 12 to keep a stage short.
  logic        partial_valid;
  logic        partial_last;
  logic [4:0]  partial_lane;
  logic [17:0] real_high;
  logic [18:0] real_cross;
  logic [19:0] real_low;
  logic [17:0] imag_high;
  logic [18:0] imag_cross;
  logic [19:0] imag_low;
  logic [26:0] limit_high;
  logic [27:0] limit_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      partial_last <= magnitude_last;
      partial_lane <= magnitude_lane;
      real_high    <= 18'(magnitude_real[18:10]) * 18'(magnitude_real[18:10]);
      real_cross   <= 19'(magnitude_real[18:10]) * 19'(magnitude_real[9:0]);
      real_low     <= 20'(magnitude_real[9:0]) * 20'(magnitude_real[9:0]);
      imag_high    <= 18'(magnitude_imag[18:10]) * 18'(magnitude_imag[18:10]);
      imag_cross   <= 19'(magnitude_imag[18:10]) * 19'(magnitude_imag[9:0]);
      imag_low     <= 20'(magnitude_imag[9:0]) * 20'(magnitude_imag[9:0]);
      limit_high   <= 27'(threshold) * 27'(magnitude_power[22:12]);
      limit_low    <= 28'(threshold) * 28'(magnitude_power[11:0]);
    end
  end

  // add the partial products
  logic        sum_valid;
  logic        sum_last;
  logic [4:0]  sum_lane;
  logic [37:0] square_real;
  logic [37:0] square_imag;
  logic [38:0] limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      sum_last    <= partial_last;
      sum_lane    <= partial_lane;
      square_real <= {real_high, 20'd0} + {8'd0, real_cross, 11'd0} + {18'd0, real_low};
      square_imag <= {imag_high, 20'd0} + {8'd0, imag_cross, 11'd0} + {18'd0, imag_low};
      limit       <= {limit_high, 12'd0} + {11'd0, limit_low};
    end
  end

  // add the squares
  logic        energy_valid;
  logic        energy_last;
  logic [4:0]  energy_lane;
  logic [37:0] energy;
  logic [38:0] energy_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      energy_last  <= sum_last;
      energy_lane  <= sum_lane;
      energy       <= square_real + square_imag;
      energy_limit <= limit;
    end
  end

  // compare with the threshold
  logic        compared_valid;
  logic        compared_last;
  logic        compared_first;
  logic [4:0]  compared_lane;
  logic [37:0] compared_energy;
  logic        compared_peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared_valid <= 1'b0;
    end else begin
      compared_valid <= energy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      compared_last   <= energy_last;
      compared_first  <= (energy_lane == 5'd0);
      compared_lane   <= energy_lane;
      compared_energy <= energy;
      compared_peak   <= 39'(energy) > energy_limit;
    end
  end

  // keep the largest peak, the lowest lane among equals
  logic        found;
  logic [37:0] best;
  logic [4:0]  best_lane;
  logic        finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found    <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= compared_valid && compared_last;
      if (compared_valid && compared_first) begin
        found <= compared_peak;
      end else if (compared_valid && compared_peak) begin
        found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compared_valid && compared_peak && (compared_first || !found || (compared_energy > best))) begin
      best      <= compared_energy;
      best_lane <= compared_lane;
    end
  end

  // look up the timestamp of the peak sample
  logic [STAMP_BITS:0] stamp_sum;
  logic       looked_up;

  assign stamp_sum = (STAMP_BITS + 1)'(post_stamp_base) + (STAMP_BITS + 1)'(best_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_read <= 1'b0;
      looked_up  <= 1'b0;
    end else begin
      stamp_read <= finished;
      looked_up  <= stamp_read;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      stamp_sub <= post_sub;
      if (32'(stamp_sum) >= STAMP_DEPTH) begin
        stamp_index <= STAMP_BITS'(32'(stamp_sum) - STAMP_DEPTH);
      end else begin
        stamp_index <= STAMP_BITS'(stamp_sum);
      end
    end
  end

  // report the job
  // The energy is below 2^38, so the shifted magnitude never reaches the 14-bit limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      job_done   <= 1'b0;
    end else begin
      peak_valid <= looked_up && found;
      job_done   <= looked_up;
    end
  end

  always_ff @(posedge clk) begin
    if (looked_up && found) begin
      peak_sub  <= post_sub;
      peak_ref  <= post_ref;
      peak_lane <= best_lane;
      peak_ts   <= stamp;
      peak_mag  <= {2'b00, best[37:26]};
    end
  end

endmodule

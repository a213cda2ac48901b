C0 classifier interval rule, histogram clear at the epoch wrap and CNT_MERGED low byte: RTL, reference model and model self-test

diff -ruN -x __pycache__ a/model/top.py b/model/top.py
--- a/model/top.py	2026-12-25 18:06:40.311929628 +0000
+++ b/model/top.py	2026-12-25 18:27:32.968549855 +0000
@@ -15,6 +15,7 @@
 COUNT_LIMIT = 4095
 MAX_DEPTH = 16
 HISTORY_RECORDS = 256
+WINDOW_START = (1 << 32) - (1 << 18)
 
 
 def earlier(first, second):
@@ -80,11 +81,12 @@
 
     # count epochs
 
+    # The epoch is kept unwrapped, because each wrap clears the histogram.
     def epoch(self, time):
         period = self.regs.pri_epoch
         if not period:
             return 1
-        return (1 + (time // SAMPLE_PERIOD) // period) & 0xFFFFF
+        return 1 + (time // SAMPLE_PERIOD) // period
 
     # step through the cycles
 
@@ -277,9 +279,12 @@
                 continue
 
             # judge the interval to the last counted start
-            interval = signed32(pulse.start - self.last_time[index])
-            if interval < pattern["pri_min"]:
-                self.classified.append((time, index, "coincident", interval))
+            # A start at most 2^18 sample periods before it is coincident, and so is every difference of 2^31
+            # or more for a width of 65,535, which may be saturated. The rest is an interval after it.
+            interval = (pulse.start - self.last_time[index]) & MASK32
+            before = interval >= WINDOW_START or (width == 0xFFFF and interval >= 1 << 31)
+            if before or interval < pattern["pri_min"]:
+                self.classified.append((time, index, "coincident", signed32(interval)))
                 continue
             if interval <= pattern["pri_max"] and (self.regs.enabled(4) or self._candidate_match(interval)):
                 self.count[index] = (self.count[index] + 1) & 0xFF
@@ -289,7 +294,7 @@
                 outcome = "restart"
 
             # mark the merged pulse, and raise the alert when the count completes
-            self.classified.append((time, index, outcome, interval))
+            self.classified.append((time, index, outcome, signed32(interval)))
             self.last_time[index] = pulse.start
             pulse.marks.add(index)
             if self.count[index] == pattern["count"]:
@@ -306,6 +311,9 @@
 
     def register_values(self):
         values = dict(self.counters)
+        merged = values["CNT_MERGED"]
+        if merged > MASK32:
+            values["CNT_MERGED"] = 0xFFFFFF00 | merged & 0xFF
         values["STATUS"] = self.status
         for index in range(PATTERNS):
             values[f"PAT_STATE{index}"] = self.count[index]
@@ -316,6 +324,8 @@
             for name, value in (("START", start), ("END", end), ("MASK", mask), ("PEAK", peak)):
                 values[f"MREC{record % HISTORY_RECORDS}_{name}"] = value & MASK32
         for index, (count, tag) in enumerate(self.bins):
-            if tag:
-                values[f"HIST{index}"] = (tag & 0xFFFFF) << 12 | (count if tag == self.epoch(self.end_time) else 0)
+            # A bin last written before the epoch's latest wrap was cleared by it.
+            now = self.epoch(self.end_time)
+            if tag and tag >> 20 == now >> 20:
+                values[f"HIST{index}"] = (tag & 0xFFFFF) << 12 | (count if tag == now else 0)
         return values
diff -ruN -x __pycache__ a/rtl/top_classify.sv b/rtl/top_classify.sv
--- a/rtl/top_classify.sv	2026-12-25 18:06:40.310819310 +0000
+++ b/rtl/top_classify.sv	2026-12-25 18:06:40.327444479 +0000
@@ -38,6 +38,7 @@
   logic [31:0]      one_start;
   logic [15:0]      one_mask;
   logic [31:0]      one_width;
+  logic             one_saturated;
   logic [3:0][31:0] one_state_diff;
   logic [31:0]      one_ahead_diff;
   logic [31:0]      two_ahead_diff;
@@ -99,12 +100,17 @@
     return hit;
   endfunction
 
-  function automatic outcome_t judge(input logic [31:0] difference, input logic [31:0] pri);
+  // A start at most 2^18 sample periods before the last counted one is coincident, and every other
+  // difference is an interval after it. A merged width of 65,535 may be a saturated one whose start lies
+  // anywhere before, so its whole upper half stays coincident.
+  function automatic outcome_t judge(input logic [31:0] difference, input logic [31:0] pri, input logic saturated);
     outcome_t result;
+    logic     early;
     logic     below;
     logic     above;
-    below             = $signed(difference) < $signed({16'b0, pri[15:0]});
-    above             = $signed(difference) > $signed({16'b0, pri[31:16]});
+    early             = (&difference[31:18]) | (saturated & difference[31]);
+    below             = early | (difference < {16'b0, pri[15:0]});
+    above             = ~early & (difference > {16'b0, pri[31:16]});
     result.coincident = below;
     result.counts     = ~below & ~above & (cand_bypass | near(difference[15:0]));
     return result;
@@ -159,14 +165,16 @@
   end
 
   // stage two: width range and interval outcomes
+  assign one_saturated = &one_width[15:0];
+
   always_comb begin
     for (int p = 0; p < 4; p++) begin
       width_ok[p]          = (one_width[31:16] == 16'b0)
                            & (one_width[15:0] >= pattern_width[p][15:0])
                            & (one_width[15:0] <= pattern_width[p][31:16]);
-      state_outcome[p]     = judge(one_state_diff[p], pattern_pri[p]);
-      ahead_outcome[p]     = judge(one_ahead_diff, pattern_pri[p]);
-      two_ahead_outcome[p] = judge(two_ahead_diff, pattern_pri[p]);
+      state_outcome[p]     = judge(one_state_diff[p], pattern_pri[p], one_saturated);
+      ahead_outcome[p]     = judge(one_ahead_diff, pattern_pri[p], one_saturated);
+      two_ahead_outcome[p] = judge(two_ahead_diff, pattern_pri[p], one_saturated);
     end
   end
 
diff -ruN -x __pycache__ a/rtl/top_counter.sv b/rtl/top_counter.sv
--- a/rtl/top_counter.sv	2026-12-25 18:06:40.310865436 +0000
+++ b/rtl/top_counter.sv	2026-12-25 18:27:12.635897439 +0000
@@ -1,6 +1,7 @@
 // Saturating event counter
 module top_counter #(
-  parameter int STEP = 1
+  parameter int STEP = 1,
+  parameter int WRAP = 0
 ) (
   input  logic            clk,
   input  logic            rst_n,
@@ -11,6 +12,9 @@
 
   logic [32:0] sum;
 
+  // The low WRAP bits keep counting once the counter is full.
+  localparam logic [31:0] HOLD = ~((32'd1 << WRAP) - 32'd1);
+
   // add with a carry out for saturation
   assign sum = {1'b0, value} + {{(33 - STEP){1'b0}}, amount};
 
@@ -21,7 +25,7 @@
     end else if (clear) begin
       value <= {{(32 - STEP){1'b0}}, amount};
     end else if (sum[32]) begin
-      value <= '1;
+      value <= HOLD | sum[31:0];
     end else begin
       value <= sum[31:0];
     end
diff -ruN -x __pycache__ a/rtl/top_pri.sv b/rtl/top_pri.sv
--- a/rtl/top_pri.sv	2026-12-25 18:06:40.311122066 +0000
+++ b/rtl/top_pri.sv	2026-12-25 18:27:28.968759443 +0000
@@ -34,6 +34,7 @@
   logic [31:0]      period_count;
   logic             epoch_due;
   logic             advance;
+  logic             epoch_wrap;
 
   // history RAMs
   logic             times_enable;
@@ -141,7 +142,8 @@
     end
   end
 
-  assign advance = period_end & epoch_due;
+  assign advance    = period_end & epoch_due;
+  assign epoch_wrap = advance & (&epoch);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -334,14 +336,15 @@
 
   // Schedule the histogram RAM. A read may not follow a read of the cycle before, nor take the slot of the
   // write that a read three cycles before needs, so at most one update is pending when the next one reads.
-  assign clear_write   = clearing & ~window_block;
+  assign clear_write   = clearing & ~window_block & (update_stage == 3'b0);
   assign window_histogram_grant = window_pending & ~window_is_history & (update_stage == 3'b0)
                        & (window_block | (~clearing & (bin_count == 3'b0)));
   assign update_read       = ~clearing & ~window_block & (bin_count != 3'b0) & ~update_stage[1] & ~update_stage[3];
 
-  // clear every bin after reset
+  // Clear every bin after reset and again when the epoch wraps, since a bin left for 2^20 epochs would
+  // read its old count. The clear waits for the updates in flight, which it discards.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || epoch_wrap) begin
       clearing      <= 1'b1;
       clear_address <= '0;
     end else if (clear_write) begin
@@ -377,7 +380,7 @@
     .enable     (histogram_enable),
     .write      (histogram_write),
     .address    (histogram_address),
-    .write_data (histogram_wdata),
+    .write_data (histogram_wdata & {32{check_valid}}),
     .read_data  (histogram_rdata)
   );
 
@@ -408,7 +411,7 @@
       forward     <= 1'b0;
       last_bin    <= '0;
     end else begin
-      epoch_moved <= advance | (epoch_moved & ~update_stage[3]);
+      epoch_moved <= advance | clearing | (epoch_moved & ~update_stage[3]);
       forward     <= (update_bin[2] == last_bin) & ~epoch_moved & ~advance;
       if (update_stage[3]) begin
         last_bin <= update_bin[3];
@@ -420,7 +423,7 @@
   assign base_count = forward ? histogram_wdata[11:0] : ((histogram_read[31:12] == epoch) ? histogram_read[11:0] : 12'd0);
   assign base_full  = &base_count;
 
-  // The write data register starts at 0, which the clear writes.
+  // The write data register starts at 0.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       histogram_wdata <= '0;
@@ -429,12 +432,13 @@
     end
   end
 
-  // offer the bin to the candidate table
+  // Offer the bin to the candidate table. Only an update's write is marked, so every other write, which is
+  // a clear's or a discarded update's, writes 0.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       check_valid <= 1'b0;
     end else begin
-      check_valid <= update_stage[3];
+      check_valid <= update_stage[3] & ~clearing;
     end
   end
 
diff -ruN -x __pycache__ a/rtl/top_regs.sv b/rtl/top_regs.sv
--- a/rtl/top_regs.sv	2026-12-25 18:06:40.311175216 +0000
+++ b/rtl/top_regs.sv	2026-12-25 18:27:12.636260499 +0000
@@ -390,7 +390,8 @@
     .value  (cnt_diff_drop)
   );
 
-  top_counter #(.STEP (1)) u_cnt_merged (
+  // The low byte is the merged history's write address, so it keeps turning once the count is full.
+  top_counter #(.STEP (1), .WRAP (8)) u_cnt_merged (
     .clk    (core_clk),
     .rst_n  (core_reset_n),
     .clear  (history_restart),
diff -ruN -x __pycache__ a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py	2026-12-25 18:06:40.314687931 +0000
+++ b/tests/model/test_model.py	2026-12-25 18:27:57.600494085 +0000
@@ -369,6 +369,41 @@
     assert len(top.alerts) == 1 and top.count[0] == 0
 
 
+def test_classifier_after_a_quiet_spell():
+    patterns = [((2, 20), (20, 40), 3), ((1, 0xFFFF), (20, 40), 3)]
+
+    def outcomes(pulses, pattern=0):
+        top = Top(ChipRegs(top_writes(patterns, ctrl=0x1F)).top)
+        for index, (start, width) in enumerate(pulses):
+            top._classify(MergedPulse(1, start & 0xFFFFFFFF, (start + width) & 0xFFFFFFFF, 0x100), index)
+        return [outcome for _, index, outcome, _ in top.classified if index == pattern], top
+
+    # a radar 2^31 + 12,345 sample periods after reset, with nothing counted before
+    first = (1 << 31) + 12345
+    found, top = outcomes([(first, 5), (first + 30, 5), (first + 60, 5)])
+    assert found == ["restart", "count", "count"]
+    assert len([alert for alert in top.alerts if alert[1] >> 58 & 3 == 0]) == 1
+
+    # a radar after a quiet spell of more than 2^31 since the last count
+    for quiet in ((1 << 31), (1 << 31) + 5, (1 << 32) - (1 << 18) - 1 - 1000):
+        found, _ = outcomes([(1000, 5), (1000 + quiet, 5), (1030 + quiet, 5)])
+        assert found == ["restart", "restart", "count"], quiet
+
+    # the coincident window before the last count
+    found, _ = outcomes([(1 << 20, 5), ((1 << 20) - (1 << 18), 5)])
+    assert found == ["restart", "coincident"]
+    found, _ = outcomes([(1 << 20, 5), ((1 << 20) - (1 << 18) - 1, 5)])
+    assert found == ["restart", "restart"]
+
+    # a width of 65,535 may be saturated, so its upper half stays coincident
+    found, _ = outcomes([(1000, 5), (1000 + (1 << 31) + 5, 0xFFFF)], pattern=1)
+    assert found == ["restart", "coincident"]
+    found, _ = outcomes([(1000, 5), (1000 + (1 << 31) + 5, 0xFFFE)], pattern=1)
+    assert found == ["restart", "restart"]
+    found, _ = outcomes([(1000, 5), (1030, 0xFFFF)], pattern=1)
+    assert found == ["restart", "count"]
+
+
 def test_interval_search_queue():
     top = Top(ChipRegs(top_writes([], pri_shift=0, pri_depth=16, pri_peak=4095)).top)
 
@@ -393,6 +428,33 @@
     assert top.counters["CNT_DIFF_DROP"] == 1 and top.status & 2
 
 
+def test_histogram_clear_at_the_epoch_wrap():
+    top = Top(ChipRegs(top_writes([], pri_shift=0, pri_peak=4, pri_epoch=1)).top)
+    wrap = (1 << 20) * SAMPLE_PERIOD
+
+    # three counts in one epoch, then the same epoch number one pass later
+    for _ in range(3):
+        top._update_bin(37, 600 * SAMPLE_PERIOD)
+    top.end_time = 600 * SAMPLE_PERIOD
+    assert top.register_values()["HIST37"] == (601 << 12) | 3
+    top._update_bin(37, 600 * SAMPLE_PERIOD + wrap)
+    assert top.bins[37][0] == 1
+    assert not any(entry["valid"] for entry in top.candidates)
+
+    # a bin that the wrap cleared reads nothing
+    top._update_bin(52, 600 * SAMPLE_PERIOD)
+    top.end_time = 700 * SAMPLE_PERIOD + wrap
+    values = top.register_values()
+    assert "HIST52" not in values and values["HIST37"] == (601 << 12)
+
+
+def test_merged_count_keeps_its_low_byte():
+    top = Top(ChipRegs(top_writes([])).top)
+    for count, value in ((0xFFFFFFFF, 0xFFFFFFFF), (1 << 32, 0xFFFFFF00), ((1 << 32) + 0x105, 0xFFFFFF05)):
+        top.counters["CNT_MERGED"] = count
+        assert top.register_values()["CNT_MERGED"] == value
+
+
 def test_candidate_interval_is_truncated():
     top = Top(ChipRegs(top_writes([], pri_shift=9, pri_peak=1)).top)
     top._update_bin(200, 0)

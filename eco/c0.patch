C0 classifier interval rule: RTL, reference model and model self-test

diff -ruN a/model/top.py b/model/top.py
--- a/model/top.py
+++ b/model/top.py
@@ -15,6 +15,7 @@
 COUNT_LIMIT = 4095
 MAX_DEPTH = 16
 HISTORY_RECORDS = 256
+WINDOW_START = (1 << 32) - (1 << 18)
 
 
 def earlier(first, second):
@@ -277,9 +278,12 @@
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
@@ -289,7 +293,7 @@
                 outcome = "restart"
 
             # mark the merged pulse, and raise the alert when the count completes
-            self.classified.append((time, index, outcome, interval))
+            self.classified.append((time, index, outcome, signed32(interval)))
             self.last_time[index] = pulse.start
             pulse.marks.add(index)
             if self.count[index] == pattern["count"]:
diff -ruN a/rtl/top_classify.sv b/rtl/top_classify.sv
--- a/rtl/top_classify.sv
+++ b/rtl/top_classify.sv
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
 
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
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
 

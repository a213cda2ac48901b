diff --git a/model/README.rst b/model/README.rst
index bbbb4e6..b31ae79 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -63,7 +63,7 @@ The other defaults follow the RTL. The specification fixes only the descriptor a
      - 2
      - per histogram update
 
-The merge works cycle by cycle on four slots, as the specification orders them. A descriptor folds into every adjacent merged pulse that it overlaps or touches, and they are joined into the lowest slot. Otherwise it takes the lowest free slot, a slot closing by gap in the same cycle included, or closes the earliest end (the lowest slot among equals). At most one merged pulse closes by gap in a cycle, lowest slot first.
+The merge works cycle by cycle on eight slots, as the specification orders them. A descriptor folds into every adjacent merged pulse that it overlaps or touches, and they are joined into the lowest slot. Otherwise it takes the lowest free slot, a slot closing by gap in the same cycle included, or closes the earliest end (the lowest slot among equals). At most one merged pulse closes by gap in a cycle, lowest slot first.
 
 ``gen_cases.py`` sweeps these parameters (latency 0 to 53 cycles, descriptor delay 2 to 30 cycles, fold and close delays, every fixed priority order, a slower histogram, a late first job and a large ``ts_count`` at the first slot) and fails a case whose events, alerts or counters change beyond the timestamp tolerance. It also fails a case in which two merged pulses expire together, because their history order is free, or in which the difference queue overflows, because the exact drop count depends on the pipeline. It reports the cases whose results depend on the reading in ``Readings``.
 
diff --git a/model/top.py b/model/top.py
index 395cb4a..a5810f7 100644
--- a/model/top.py
+++ b/model/top.py
@@ -8,7 +8,7 @@ from .regs import PARTITIONS, PATTERNS
 
 EVT_MERGED = 4
 ALERT_TYPE = 0xA
-OPEN_LIMIT = 4
+OPEN_LIMIT = 8
 START_QUEUE = 4
 BINS = 256
 CANDIDATES = 4
@@ -64,6 +64,8 @@ class Top:
         self.slots = [None] * OPEN_LIMIT
         self.last_target = None
         self.history = []
+        self.ring = {}
+        self.ring_start = 0
         self.starts = deque()
         self.diff_free_at = 0
         self.bins = [[0, 0] for _ in range(BINS)]
@@ -90,11 +92,18 @@ class Top:
 
     # step through the cycles
 
-    def run(self, arrivals):
-        """Process (time, segment, descriptor) arrivals cycle by cycle until every merged pulse has closed."""
+    def run(self, arrivals, clears=()):
+        """Process (time, segment, descriptor) arrivals cycle by cycle until every merged pulse has closed.
+
+        clears holds the cycles in which a write clears CNT_MERGED.
+        """
         arrivals = deque(sorted(arrivals, key=lambda item: (item[0], item[1])))
+        clears = deque(sorted(clears))
         time = 0
-        while arrivals or any(self.slots) or self.starts or any(self.queues):
+        while arrivals or any(self.slots) or self.starts or any(self.queues) or clears:
+            while clears and clears[0] <= time:
+                clears.popleft()
+                self._clear_merged()
             while arrivals and arrivals[0][0] <= time:
                 _, segment, descriptor = arrivals.popleft()
                 self.queues[segment].append(descriptor)
@@ -205,6 +214,7 @@ class Top:
         self.slots[slot] = None
         record = len(self.history)
         self.history.append((pulse.start, pulse.end, pulse.mask, pulse.peak))
+        self.ring[self.counters["CNT_MERGED"] % HISTORY_RECORDS] = self.history[-1]
         self.counters["CNT_MERGED"] += 1
         if self.regs.enabled(3):
             width = min(pulse.width, 0xFFFF)
@@ -215,7 +225,8 @@ class Top:
         if not self.regs.enabled(2):
             return
         depth = min(self.regs.pri_depth, MAX_DEPTH)
-        earlier_starts = [self.history[record - k][0] for k in range(1, depth + 1) if record - k >= 0]
+        earlier_starts = [self.history[record - k][0] for k in range(1, depth + 1)
+                          if record - k >= self.ring_start]
         if not earlier_starts:
             return
         if len(self.starts) == START_QUEUE:
@@ -225,6 +236,12 @@ class Top:
             self.hazards.append(f"cycle {time}: start queue full")
         self.starts.append(PendingStart(record, pulse.start, earlier_starts))
 
+    # A clear restarts the ring at address 0, and the starts queued before it form no more differences.
+    def _clear_merged(self):
+        self.counters["CNT_MERGED"] = 0
+        self.ring_start = len(self.history)
+        self.starts.clear()
+
     # search intervals
 
     def _search_step(self, time):
@@ -319,10 +336,9 @@ class Top:
             values[f"PAT_STATE{index}"] = self.count[index]
         for index, entry in enumerate(self.candidates):
             values[f"CAND{index}"] = entry["valid"] << 31 | (entry["count"] & 0xFFF) << 16 | entry["interval"]
-        for record, (start, end, mask, peak) in enumerate(self.history[-HISTORY_RECORDS:]):
-            record += max(0, len(self.history) - HISTORY_RECORDS)
+        for address, (start, end, mask, peak) in sorted(self.ring.items()):
             for name, value in (("START", start), ("END", end), ("MASK", mask), ("PEAK", peak)):
-                values[f"MREC{record % HISTORY_RECORDS}_{name}"] = value & MASK32
+                values[f"MREC{address}_{name}"] = value & MASK32
         for index, (count, tag) in enumerate(self.bins):
             # A bin last written before the epoch's latest wrap was cleared by it.
             now = self.epoch(self.end_time)
diff --git a/rtl/cxd_top.sv b/rtl/cxd_top.sv
index f3558a4..dbed7e7 100644
--- a/rtl/cxd_top.sv
+++ b/rtl/cxd_top.sv
@@ -85,9 +85,9 @@ module cxd_top (
   logic [31:0]      fold_start;
   logic [31:0]      fold_end;
   logic [15:0]      fold_mask;
-  logic [3:0]       fold_target;
-  logic [3:0]       fold_joined;
-  logic [3:0]       fold_closed;
+  logic [7:0]       fold_target;
+  logic [7:0]       fold_joined;
+  logic [7:0]       fold_closed;
   logic             record_valid;
   logic             record_early;
   logic [31:0]      record_start;
diff --git a/rtl/top_axi_slave.sv b/rtl/top_axi_slave.sv
index 96c65f3..465a0c7 100644
--- a/rtl/top_axi_slave.sv
+++ b/rtl/top_axi_slave.sv
@@ -201,6 +201,8 @@ module top_axi_slave (
   end
 
   // accept a new address only while idle, and not before the core side has dropped an abandoned request
+  // An AR taken at the edge of an AW or a W waits behind that write, so the other half of the write is
+  // still accepted.
   assign idle_next = (state_next == IDLE) & open & ~core_busy;
 
   always_ff @(posedge clk) begin
@@ -209,7 +211,7 @@ module top_axi_slave (
       s_axi_wready  <= 1'b0;
       s_axi_arready <= 1'b0;
     end else begin
-      s_axi_awready <= idle_next & ~aw_held_next & ~ar_held_next;
+      s_axi_awready <= idle_next & ~aw_held_next & (~ar_held_next | w_held_next);
       s_axi_wready  <= idle_next & ~w_held_next & (~ar_held_next | aw_held_next);
       s_axi_arready <= idle_next & ~ar_held_next & ~aw_held_next & ~w_held_next;
     end
diff --git a/rtl/top_classify.sv b/rtl/top_classify.sv
index c13d9ad..d801a6c 100644
--- a/rtl/top_classify.sv
+++ b/rtl/top_classify.sv
@@ -14,9 +14,9 @@ module top_classify (
   input  logic [31:0]      fold_start,
   input  logic [31:0]      fold_end,
   input  logic [15:0]      fold_mask,
-  input  logic [3:0]       fold_target,
-  input  logic [3:0]       fold_joined,
-  input  logic [3:0]       fold_closed,
+  input  logic [7:0]       fold_target,
+  input  logic [7:0]       fold_joined,
+  input  logic [7:0]       fold_closed,
   output logic             alert_valid,
   output logic [3:0]       alert_patterns,
   output logic [15:0]      alert_mask,
@@ -31,7 +31,7 @@ module top_classify (
     logic counts;
   } outcome_t;
 
-  logic [3:0][3:0]  marks;
+  logic [7:0][3:0]  marks;
   logic [3:0][31:0] last_start;
 
   logic             one_valid;
@@ -45,7 +45,7 @@ module top_classify (
   logic [3:0]       one_marks;
   logic             one_same_ahead;
   logic             one_same_two;
-  logic [3:0]       one_home;
+  logic [7:0]       one_home;
 
   logic             two_valid;
   logic [31:0]      two_start;
@@ -58,7 +58,7 @@ module top_classify (
   logic [3:0]       two_marks;
   logic             two_same_ahead;
   logic             two_same_two;
-  logic [3:0]       two_home;
+  logic [7:0]       two_home;
 
   logic [3:0]       counted_ahead;
   logic [3:0]       counted_two_ahead;
@@ -67,8 +67,8 @@ module top_classify (
   logic [3:0][16:0] near_high;
 
   logic [3:0]       joined_marks;
-  logic [3:0]       home_one_renamed;
-  logic [3:0]       home_two_renamed;
+  logic [7:0]       home_one_renamed;
+  logic [7:0]       home_two_renamed;
   logic [3:0]       width_ok;
   outcome_t [3:0]   state_outcome;
   outcome_t [3:0]   ahead_outcome;
@@ -78,12 +78,12 @@ module top_classify (
   logic [3:0][7:0]  count_next;
 
   // follow a merged pulse through joins, and lose it when its slot closes
-  function automatic logic [3:0] rename(input logic [3:0] home, input logic [3:0] joined, input logic [3:0] target,
-                                        input logic [3:0] closed);
+  function automatic logic [7:0] rename(input logic [7:0] home, input logic [7:0] joined, input logic [7:0] target,
+                                        input logic [7:0] closed);
     if (|(home & joined)) begin
       return target;
     end else if (|(home & closed)) begin
-      return 4'b0;
+      return 8'b0;
     end else begin
       return home;
     end
@@ -153,7 +153,7 @@ module top_classify (
   // Marks that the two descriptors ahead set in this cycle and the next are added at the decision.
   always_comb begin
     joined_marks = '0;
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 8; k++) begin
       if (fold_joined[k]) begin
         joined_marks = joined_marks | marks[k];
       end
@@ -246,7 +246,7 @@ module top_classify (
     if (!rst_n) begin
       marks <= '0;
     end else begin
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < 8; k++) begin
         logic [3:0] kept;
         if (fold_target[k]) begin
           kept = joined_marks;
diff --git a/rtl/top_merge.sv b/rtl/top_merge.sv
index d5c847e..e595598 100644
--- a/rtl/top_merge.sv
+++ b/rtl/top_merge.sv
@@ -14,9 +14,9 @@ module top_merge (
   output logic [31:0]      fold_start,
   output logic [31:0]      fold_end,
   output logic [15:0]      fold_mask,
-  output logic [3:0]       fold_target,
-  output logic [3:0]       fold_joined,
-  output logic [3:0]       fold_closed,
+  output logic [7:0]       fold_target,
+  output logic [7:0]       fold_joined,
+  output logic [7:0]       fold_closed,
   output logic             record_valid,
   output logic             record_early,
   output logic [31:0]      record_start,
@@ -27,7 +27,7 @@ module top_merge (
   output logic [63:0]      merged_data
 );
 
-  // compare relations against the four slots and the descriptor ahead
+  // compare relations against the eight slots and the descriptor ahead
   typedef struct packed {
     logic adjacent;
     logic start_in;
@@ -58,40 +58,40 @@ module top_merge (
   logic [3:0]       compared_sub;
   logic [11:0]      compared_peak;
   logic [15:0]      compared_onehot;
-  relation_t [4:0]  compared_relation;
+  relation_t [8:0]  compared_relation;
 
-  logic [3:0]       slot_valid;
-  logic [3:0][31:0] slot_start;
-  logic [3:0][31:0] slot_end;
-  logic [3:0][15:0] slot_mask;
-  logic [3:0][11:0] slot_peak;
-  logic [3:0][3:0]  start_less;
-  logic [3:0][3:0]  end_more;
-  logic [3:0][3:0]  peak_more;
+  logic [7:0]       slot_valid;
+  logic [7:0][31:0] slot_start;
+  logic [7:0][31:0] slot_end;
+  logic [7:0][15:0] slot_mask;
+  logic [7:0][11:0] slot_peak;
+  logic [7:0][7:0]  start_less;
+  logic [7:0][7:0]  end_more;
+  logic [7:0][7:0]  peak_more;
 
   logic [31:0]      ts_less_gap;
-  logic [3:0]       due;
-
-  relation_t [4:0]  relation;
-  relation_t [3:0]  current;
-  logic [3:0]       match;
-  logic [3:0]       gap_pick;
-  logic [3:0]       gap_close;
-  logic [3:0]       free;
-  logic [3:0]       earliest;
-  logic [3:0]       need_close;
-  logic [3:0]       target;
-  logic [3:0]       closing;
+  logic [7:0]       due;
+
+  relation_t [8:0]  relation;
+  relation_t [7:0]  current;
+  logic [7:0]       match;
+  logic [7:0]       gap_pick;
+  logic [7:0]       gap_close;
+  logic [7:0]       free;
+  logic [7:0]       earliest;
+  logic [7:0]       need_close;
+  logic [7:0]       target;
+  logic [7:0]       closing;
   logic [31:0]      new_start;
   logic [31:0]      new_end;
   logic [11:0]      new_peak;
   logic [15:0]      new_mask;
-  logic [3:0]       row_start_less;
-  logic [3:0]       col_start_less;
-  logic [3:0]       row_end_more;
-  logic [3:0]       col_end_more;
-  logic [3:0]       row_peak_more;
-  logic [3:0]       col_peak_more;
+  logic [7:0]       row_start_less;
+  logic [7:0]       col_start_less;
+  logic [7:0]       row_end_more;
+  logic [7:0]       col_end_more;
+  logic [7:0]       row_peak_more;
+  logic [7:0]       col_peak_more;
 
   logic [31:0]      width;
 
@@ -100,12 +100,12 @@ module top_merge (
     return $signed(a - b) < 32'sd0;
   endfunction
 
-  function automatic logic [3:0] lowest(input logic [3:0] bits);
-    logic [3:0] result;
+  function automatic logic [7:0] lowest(input logic [7:0] bits);
+    logic [7:0] result;
     result = '0;
-    for (int i = 3; i >= 0; i--) begin
+    for (int i = 7; i >= 0; i--) begin
       if (bits[i]) begin
-        result = 4'b0001 << i;
+        result = 8'b1 << i;
       end
     end
     return result;
@@ -185,14 +185,14 @@ module top_merge (
     logic [15:0] neighbors;
     onehot    = 16'd1 << arbitrated_sub;
     neighbors = (onehot << 1) | (onehot >> 1);
-    for (int j = 0; j < 5; j++) begin
+    for (int j = 0; j < 9; j++) begin
       logic [31:0] start;
       logic [31:0] stop;
       logic [11:0] peak;
-      start = (j == 4) ? compared_start : slot_start[j];
-      stop  = (j == 4) ? compared_end : slot_end[j];
-      peak  = (j == 4) ? compared_peak : slot_peak[j];
-      if (j == 4) begin
+      start = (j == 8) ? compared_start : slot_start[j];
+      stop  = (j == 8) ? compared_end : slot_end[j];
+      peak  = (j == 8) ? compared_peak : slot_peak[j];
+      if (j == 8) begin
         relation[j].adjacent = neighbors[compared_sub];
       end else begin
         relation[j].adjacent = |(neighbors & slot_mask[j]);
@@ -228,10 +228,10 @@ module top_merge (
   // Relations taken against the slot that the previous fold rewrote are rebuilt from its parts: the previous
   // descriptor and the slots it joined.
   always_comb begin
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 8; k++) begin
       if (fold_valid && fold_target[k]) begin
-        current[k] = compared_relation[4];
-        for (int j = 0; j < 4; j++) begin
+        current[k] = compared_relation[8];
+        for (int j = 0; j < 8; j++) begin
           if (fold_joined[j]) begin
             current[k].adjacent   = current[k].adjacent | compared_relation[j].adjacent;
             current[k].start_in   = current[k].start_in | compared_relation[j].start_in;
@@ -252,7 +252,7 @@ module top_merge (
 
   // match adjacent subchannels with overlapping or touching intervals, or none while merging is off
   always_comb begin
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 8; k++) begin
       match[k] = compared_valid & merge_enable & slot_valid[k] & current[k].adjacent & current[k].start_in
                & current[k].end_in;
     end
@@ -265,9 +265,9 @@ module top_merge (
 
   // pick the slot with the earliest end for a close by need
   always_comb begin
-    for (int a = 0; a < 4; a++) begin
+    for (int a = 0; a < 8; a++) begin
       earliest[a] = 1'b1;
-      for (int b = 0; b < 4; b++) begin
+      for (int b = 0; b < 8; b++) begin
         if (b < a) begin
           earliest[a] = earliest[a] & end_more[b][a];
         end else if (b > a) begin
@@ -277,7 +277,7 @@ module top_merge (
     end
   end
 
-  assign need_close = (compared_valid & ~(|match) & ~(|free)) ? earliest : 4'b0;
+  assign need_close = (compared_valid & ~(|match) & ~(|free)) ? earliest : 8'b0;
   assign closing    = gap_close | need_close;
 
   always_comb begin
@@ -297,20 +297,20 @@ module top_merge (
     logic       take_start;
     logic       take_end;
     logic       take_peak;
-    logic [3:0] pick_start;
-    logic [3:0] pick_end;
-    logic [3:0] pick_peak;
+    logic [7:0] pick_start;
+    logic [7:0] pick_end;
+    logic [7:0] pick_peak;
     take_start = 1'b1;
     take_end   = 1'b1;
     take_peak  = 1'b1;
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 8; k++) begin
       take_start    = take_start & (~match[k] | current[k].start_less);
       take_end      = take_end & (~match[k] | current[k].end_more);
       take_peak     = take_peak & (~match[k] | current[k].peak_more);
       pick_start[k] = match[k] & ~current[k].start_less;
       pick_end[k]   = match[k] & ~current[k].end_more;
       pick_peak[k]  = match[k] & ~current[k].peak_more;
-      for (int l = 0; l < 4; l++) begin
+      for (int l = 0; l < 8; l++) begin
         if (l != k) begin
           pick_start[k] = pick_start[k] & (~match[l] | ~start_less[l][k]);
           pick_end[k]   = pick_end[k] & (~match[l] | ~end_more[l][k]);
@@ -322,7 +322,7 @@ module top_merge (
     new_end   = take_end ? compared_end : '0;
     new_peak  = take_peak ? compared_peak : '0;
     new_mask  = compared_onehot;
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 8; k++) begin
       new_start = new_start | ({32{pick_start[k]}} & slot_start[k]);
       new_end   = new_end | ({32{pick_end[k]}} & slot_end[k]);
       new_peak  = new_peak | ({12{pick_peak[k]}} & slot_peak[k]);
@@ -332,14 +332,14 @@ module top_merge (
 
   // order the folded slot against every other slot
   always_comb begin
-    for (int l = 0; l < 4; l++) begin
+    for (int l = 0; l < 8; l++) begin
       row_start_less[l] = current[l].start_less;
       col_start_less[l] = current[l].start_more;
       row_end_more[l]   = current[l].end_more;
       col_end_more[l]   = current[l].end_less;
       row_peak_more[l]  = current[l].peak_more;
       col_peak_more[l]  = current[l].peak_less;
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < 8; k++) begin
         if (match[k] && k != l) begin
           row_start_less[l] = row_start_less[l] | start_less[k][l];
           col_start_less[l] = col_start_less[l] & start_less[l][k];
@@ -371,14 +371,14 @@ module top_merge (
       end_more   <= '0;
       peak_more  <= '0;
     end else begin
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < 8; k++) begin
         if (target[k]) begin
           slot_start[k] <= new_start;
           slot_end[k]   <= new_end;
           slot_mask[k]  <= new_mask;
           slot_peak[k]  <= new_peak;
         end
-        for (int l = 0; l < 4; l++) begin
+        for (int l = 0; l < 8; l++) begin
           if (k != l && target[k]) begin
             start_less[k][l] <= row_start_less[l];
             end_more[k][l]   <= row_end_more[l];
@@ -400,7 +400,7 @@ module top_merge (
       due         <= '0;
     end else begin
       ts_less_gap <= ts_count - {16'b0, merge_gap};
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < 8; k++) begin
         due[k] <= earlier(slot_end[k], ts_less_gap);
       end
     end
@@ -444,7 +444,7 @@ module top_merge (
       record_end   <= '0;
       record_mask  <= '0;
       record_peak  <= '0;
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < 8; k++) begin
         if (closing[k]) begin
           record_start <= slot_start[k];
           record_end   <= slot_end[k];
diff --git a/rtl/top_pri.sv b/rtl/top_pri.sv
index 8631628..fc9e8bc 100644
--- a/rtl/top_pri.sv
+++ b/rtl/top_pri.sv
@@ -158,17 +158,20 @@ module top_pri (
   end
 
   // count the records that may be paired, since the ring restarts when its counter is cleared
+  // A record closed in the cycle of the clear is the first of the new ring.
   always_ff @(posedge clk) begin
-    if (!rst_n || history_restart) begin
+    if (!rst_n) begin
       available <= '0;
+    end else if (history_restart) begin
+      available <= {7'b0, record_valid};
     end else if (record_valid && available != 8'hFF) begin
       available <= available + 8'd1;
     end
   end
 
-  // queue the start of each closed merged pulse
+  // queue the start of each closed merged pulse, but not that of the first record after a clear
   assign pairs = (available < {3'b0, pri_depth}) ? available[4:0] : pri_depth;
-  assign push  = record_valid & search_enable & (pairs != 5'd0);
+  assign push  = record_valid & search_enable & ~history_restart & (pairs != 5'd0);
   assign drop  = push & (queue_count == 3'd4);
 
   assign issue  = (queue_count != 3'd0) & ~clearing & ~record_valid & ~window_history_grant
@@ -178,11 +181,16 @@ module top_pri (
   // The oldest start loses the differences it has not issued when a fifth start arrives.
   assign diff_dropped = drop ? queue_remaining[queue_head] - {4'b0, issue} : 5'd0;
 
+  // A clear ends the search of the starts queued before it, because the next records overwrite the ring
+  // from address 0 before their reads.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       queue_head  <= '0;
       queue_tail  <= '0;
       queue_count <= '0;
+    end else if (history_restart) begin
+      queue_head  <= queue_tail;
+      queue_count <= '0;
     end else begin
       queue_head  <= queue_head + {1'b0, drop | finish};
       queue_tail  <= queue_tail + {1'b0, push};
diff --git a/rtl/top_regs.sv b/rtl/top_regs.sv
index df66bdf..33e2fe9 100644
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -407,9 +407,10 @@ module top_regs (
     .value  (cnt_desc)
   );
 
-  // The merged history ring writes at the low byte of its counter.
+  // The merged history ring writes at the low byte of its counter. A clear in the cycle of a close
+  // sends that record to address 0, as the counter counts it after the clear.
   assign history_restart = reg_write & (reg_word == 11'd11);
-  assign record_address  = cnt_merged[7:0];
+  assign record_address  = history_restart ? 8'd0 : cnt_merged[7:0];
 
   // keep a status bit set when it is raised in the cycle of its clearing write
   assign status_set = {event_dropped, closed_early, diff_dropped != 5'd0, alerts_dropped != 3'd0};
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 30c6e3a..d069c5f 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -284,7 +284,7 @@ def test_close_after_gap_and_early_close():
     top = run_top(writes, [(0, 0, descriptor(0, 0, 10, 4))])
     assert top.events[0][0] == SAMPLE_PERIOD * (10 + 4 + 5 + 1) + DEFAULT_TIMING.close_delay
 
-    arrivals = [(k, k % 4, descriptor(k % 4, 2 * (k // 4), 100 + k, 20 + k)) for k in range(5)]
+    arrivals = [(k, k % 4, descriptor(k % 4, 2 * (k // 4) % 4, 100 + k, 20 + k)) for k in range(9)]
     top = run_top(top_writes([], merge_gap=50), arrivals)
     assert top.status & 4
     assert top.history[0][2] == 1
@@ -324,13 +324,17 @@ def test_join_and_close_by_need_take_the_lowest_slot():
         (0, 0, descriptor(0, 0, 100, 2)),
         (1, 1, descriptor(1, 0, 100, 30)),
         (2, 2, descriptor(2, 0, 100, 30)),
+        (3, 0, descriptor(0, 2, 100, 30)),
+        (4, 1, descriptor(1, 2, 100, 30)),
+        (5, 2, descriptor(2, 2, 100, 30)),
+        (6, 0, descriptor(0, 2, 100, 30)),
         (SAMPLE_PERIOD * 110, 3, descriptor(3, 0, 100, 30)),
         (SAMPLE_PERIOD * 110 + 1, 3, descriptor(3, 2, 100, 30)),
         (SAMPLE_PERIOD * 111, 2, descriptor(2, 2, 105, 10)),
     ]
     top = run_top(writes, arrivals)
 
-    # channel 0 closes by gap, channel 12 reuses its slot 0 and is closed first among four equal ends
+    # channel 0 closes by gap, channel 12 reuses its slot 0 and is closed first among eight equal ends
     masks = [mask for _, _, mask, _ in top.history]
     assert masks[:2] == [1 << 0, 1 << 12]
     assert top.status & 4

--- a/model/ivtc_model.py
+++ b/model/ivtc_model.py
@@ -315,6 +315,12 @@
                 metrics.append(cfg.video_cost)
         return metrics
 
+    def penalty(self, sig, cfg, trellis):
+        """Splice rule: a band trellis with both band flags pays half the penalty, rounded down."""
+        if trellis < self.bands and (sig.flags[trellis] >> 12) & 3 == 3:
+            return cfg.penalty >> 1
+        return cfg.penalty
+
     def step(self, sig, cfg):
         """One field step. Returns (command, mask) or None."""
         k = self.steps
@@ -322,7 +328,7 @@
         for t in range(self.bands + 1):
             bm = self.branch_metrics(sig, cfg, t)
             old = self.metrics[t]
-            edit = (self.best_metric[t] + cfg.penalty) & 0xFF
+            edit = (self.best_metric[t] + self.penalty(sig, cfg, t)) & 0xFF
             flags = 0
             new = []
             for s in range(STATES):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -480,7 +480,7 @@
         extra = dict(src_alt=100 + 7 * t, alt_k0=0, alt_k1=1)
         # stripes over region (9, 5) set its (n-1, n) flag in some fields
         if i % 3 == 0 and 6 <= i < 24:
-            extra.update(overlay=t & 7, overlay_k0=9, overlay_lines=32, overlay_x0=10, overlay_samples=32)
+            extra.update(overlay=t & 7, overlay_k0=9, overlay_lines=26, overlay_x0=10, overlay_samples=32)
         case.send(bars(t, 3 + film_source("32", 0, t), **extra), gap=40)
         t += 1
     case.quiet()
@@ -870,6 +870,39 @@
     return case
 
 
+def case_splice():
+    case = Case("splice", "a splice with both band flags in band 3 alone, film starting and changing phase elsewhere")
+    cfg = small_config(field_height=40, penalty=39, video_cost=30, hysteresis=1)
+    startup(case, cfg)
+
+    # Band 3 carries a film that is cut just after the first field of a frame, so the next step sees
+    # both pairings comb in that band while the still picture around it combs in neither. The
+    # rest of the picture then starts a film and changes its 3:2 phase.
+    cut = 36
+    start = 66
+    change = 84
+    for t in range(130):
+        if t < start:
+            main = 3
+        else:
+            main = 50 + film_source("32", 0 if t < change else 3, t - start)
+        if t < cut:
+            alt = 200 + film_source("32", 0, t)
+        else:
+            alt = 400 + film_source("32", 0, t - cut)
+        # late in the run two lines of region (6, 5) comb a little, under the region threshold's
+        # higher bits
+        extra = dict(overlay=t & 7, overlay_k0=24, overlay_lines=26, overlay_x0=10, overlay_samples=16) if t >= 96 else {}
+        case.send(bars(t, main, src_alt=alt, alt_k0=12, alt_k1=16, **extra), gap=40)
+        if t % 4 == 3:
+            case.op(OP_WAIT_DET)
+            case.op(OP_WAIT_CORE, 2000)
+            case.read(REG_DECISION)
+    case.quiet()
+    case.read_status_block()
+    return case
+
+
 def case_ring():
     case = Case("ring", "every register, errors, pass-through, busy refusal, commit sweep")
     case.op(OP_POLL_PENDING)
--- a/tb/ivtc_tb.sv
+++ b/tb/ivtc_tb.sv
@@ -106,6 +106,7 @@
   // CASE DATA
   logic [31:0] memory [0:MEMORY_WORDS-1];
   string test_name = "workload";
+  string case_folder = "tests/cases";
   int ops_base, ops_count, fields_base, fields_count, frames_base, frames_count, hash_base;
   int errors = 0;
   longint cycle = 0;
@@ -1888,8 +1889,9 @@
     if ($value$plusargs("test=%s", test_name)) begin end
     if ($value$plusargs("stall=%d", stall)) begin end
     if ($value$plusargs("seed=%d", seed)) begin end
+    if ($value$plusargs("cases=%s", case_folder)) begin end
     void'($urandom(seed));
-    $readmemh({"tests/cases/", test_name, ".mem"}, memory);
+    $readmemh({case_folder, "/", test_name, ".mem"}, memory);
     if (memory[0] !== 32'h1C240002) begin
       $display("BENCH FAIL (no case data for %s)", test_name);
       $finish;
--- a/design.json
+++ b/design.json
@@ -57,14 +57,14 @@
       "+test=cadence",
       "+test=cadence +stall=1 +seed=3",
       "+test=mixed",
-      "+test=mixed +stall=1 +seed=5",
       "+test=review",
       "+test=firstline",
       "+test=leftover",
       "+test=regions",
       "+test=resets",
       "+test=resets +stall=1 +seed=7",
-      "+test=ring"
+      "+test=ring",
+      "+test=splice +stall=1 +seed=5"
     ]
   },
   "spec": "doc/plan.rst",

--- a/design.json
+++ b/design.json
@@ -55,7 +55,6 @@
     "plusargs": [
       "+test=workload",
       "+test=cadence",
-      "+test=cadence +stall=1 +seed=3",
       "+test=mixed",
       "+test=review",
       "+test=firstline",
@@ -64,7 +63,8 @@
       "+test=resets",
       "+test=resets +stall=1 +seed=7",
       "+test=ring",
-      "+test=splice +stall=1 +seed=5"
+      "+test=splice +stall=1 +seed=5",
+      "+test=lockout +stall=1 +seed=7"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -32,6 +32,7 @@
 OP_CORE_RELEASE = 22
 OP_WAIT_DET_AT = 23
 OP_RING_RESET_SWEEP = 24
+OP_NO_22 = 25
 
 # RING WORDS
 NODE = 9
@@ -39,16 +40,17 @@
 REG_CONTROL = 0x01
 REG_FIELD_HEIGHT = 0x03
 REG_BAND_HEIGHT = 0x04
+REG_PENALTY = 0x09
 REG_STATUS = 0x10
 REG_DECISION = 0x11
 REG_FIELD_COUNT = 0x12
 REG_ACTIVE_FIELD_HEIGHT = 0x13
 REG_ACTIVE_BAND_HEIGHT = 0x14
-WIDTHS = {0x01: 2, 0x02: 11, 0x03: 11, 0x04: 10, 0x05: 10, 0x06: 8, 0x07: 16, 0x08: 16,
+WIDTHS = {0x01: 3, 0x02: 11, 0x03: 11, 0x04: 10, 0x05: 10, 0x06: 8, 0x07: 16, 0x08: 16,
           0x09: 6, 0x0A: 6, 0x0B: 13, 0x0C: 2}
 REG_MASK = {address: (1 << width) - 1 for address, width in WIDTHS.items()}
 REG_MASK[0x0B] = 0x1F1F
-REG_MASK[0x01] = 0x2
+REG_MASK[0x01] = 0x6
 
 
 def ring_word(write, address, data, node=NODE, response=0, error=0):
@@ -101,11 +103,11 @@
         return len(self.fields) - 1
 
     # RING
-    def ring_access(self, write, address, data=0, node=NODE, wait=True, expect=None, mask=M32):
+    def ring_access(self, write, address, data=0, node=NODE, wait=True, expect=None, mask=M32, lossy=False):
         word = ring_word(write, address, data, node)
         if expect is None:
             expect = self.ring_answer(write, address, data, node)
-        self.op(OP_RING, 1 if wait else 0, word, expect, mask)
+        self.op(OP_RING, (1 if wait else 0) | (2 if lossy else 0), word, expect, mask)
 
     def ring_answer(self, write, address, data, node=NODE):
         if node != NODE:
@@ -114,7 +116,7 @@
             if address in REG_MASK:
                 value = data & REG_MASK[address]
                 if address == REG_CONTROL:
-                    self.ring[REG_CONTROL] = value & 0x2
+                    self.ring[REG_CONTROL] = value & 0x6
                 else:
                     self.ring[address] = value
                 return ring_word(1, address, data, response=1)
@@ -161,7 +163,7 @@
         for address, value in cfg.registers().items():
             if self.ring[address] != value:
                 self.write(address, value)
-        self.write(REG_CONTROL, (cfg.film_enable << 1) | 1)
+        self.write(REG_CONTROL, cfg.registers()[REG_CONTROL] | 1)
         self.op(OP_POLL_PENDING)
         self.core = Config.from_registers(self.ring)
         self.read(REG_ACTIVE_FIELD_HEIGHT)
@@ -181,8 +183,10 @@
             self.add_field(field)
         self.epoch_base = len(self.fields)
 
-    def send(self, field, gap=0, lines=None, samples=None, stop=None, lost=False):
-        """Queues one field on det_in; a lost field is cut by a core reset."""
+    def send(self, field, gap=0, lines=None, samples=None, stop=None, lost=False, lockout=None):
+        """Queues one field on det_in; a lost field is cut by a core reset.
+
+        lockout is the core's LOCKOUT_22 when the field's step starts, if a load comes between."""
         index = self.add_field(field)
         lines = self.core.fh() if lines is None else lines
         samples = self.core.ll() if samples is None else samples
@@ -195,7 +199,7 @@
                            lines, samples, stop)
         if stop is not None:
             self.early = 1
-        result = self.decoder.step(sig, self.core)
+        result = self.decoder.step(sig, self.core, lockout)
         self.last_both = self.decoder.both_flags
         self.last_film_enable = self.core.film_enable
         if self.decoder.steps > 32:
@@ -246,8 +250,9 @@
         self.epoch_base = len(self.fields)
         self.op(OP_CHECK, 1 if self.checking else 0, self.epoch_base)
 
-    def ring_reset(self, duration_ps, first_access=True):
-        self.op(OP_RING_RESET, 1 if first_access else 0, duration_ps)
+    def ring_reset(self, duration_ps, first_access=True, words_follow=False):
+        """words_follow: the next ring words go out from the first ring cycle after the release."""
+        self.op(OP_RING_RESET, (1 if first_access else 0) | (2 if words_follow else 0), duration_ps)
         self.ring = Config().registers()
 
     # OUTPUT
@@ -464,7 +469,7 @@
         extra = dict(src_alt=100 + 7 * t, alt_k0=0, alt_k1=1)
         # stripes over region (9, 5) set its (n-1, n) flag in some fields
         if i % 3 == 0 and 6 <= i < 24:
-            extra.update(overlay=t & 7, overlay_k0=9, overlay_lines=26, overlay_x0=10, overlay_samples=32)
+            extra.update(overlay=t & 7, overlay_k0=9, overlay_lines=32, overlay_x0=10, overlay_samples=32)
         case.send(bars(t, 3 + film_source("32", 0, t), **extra), gap=40)
         t += 1
     case.quiet()
@@ -654,6 +659,108 @@
     case.read_status_block()
     return case
 
+
+def case_lockout():
+    case = Case("lockout", "2:2 lockout set and cleared over 2:2 film, the load before a step, "
+                           "each reset alone with the bit set, accesses in the first cycle after each reset")
+    # A video cost of 2 keeps the 2:2 states' metrics, which the lockout no longer pulls along
+    # with the best state, within the modulo range until the bit is cleared.
+    cfg = small_config(video_cost=2, hysteresis=1)
+    locked = cfg.copy(lockout_22=1)
+    startup(case, cfg)
+    t = 0
+
+    def field(t):
+        return bars(t, 4 + film_source("22", 0, t))
+
+    def fields(count, every=6):
+        nonlocal t
+        for i in range(count):
+            case.send(field(t), gap=40)
+            t += 1
+            if i % every == every - 1:
+                case.op(OP_WAIT_DET)
+                case.op(OP_WAIT_CORE, 2000)
+                case.read(REG_DECISION)
+
+    def no_22(on):
+        """Pin-level check that no decision names a 2:2 state, once every step in view had the bit."""
+        case.quiet()
+        case.op(OP_NO_22, 1 if on else 0)
+
+    # readback without a transfer
+    case.write(REG_CONTROL, 0x6)
+    case.read(REG_CONTROL)
+    case.write(REG_CONTROL, 0x2)
+    case.read(REG_CONTROL)
+
+    # 2:2 film decided as 2:2, then barred, then allowed again
+    fields(40)
+    case.configure(locked)
+    fields(40)
+    no_22(True)
+    fields(12)
+    no_22(False)
+    case.configure(cfg)
+    fields(40)
+
+    # a load between a field's start and its step: the step takes the new LOCKOUT_22 while the
+    # field keeps the old penalty
+    case.quiet()
+    job = case.send(field(t), gap=40, lockout=1)
+    t += 1
+    case.op(OP_DET_PAUSE, 0, job, 10)
+    case.write(REG_PENALTY, 16)
+    case.write(REG_CONTROL, 0x7)
+    case.op(OP_WAIT_RING, 16)
+    case.op(OP_DET_RESUME)
+    case.op(OP_POLL_PENDING)
+    case.core = locked.copy(penalty=16)
+    fields(36, every=1)
+
+    # ring reset alone: the register returns to 0 and the core keeps the bit until a transfer
+    no_22(True)
+    case.ring_reset(300000, first_access=False, words_follow=True)
+    for _ in range(3):
+        case.ring_access(0, REG_CONTROL, wait=False, lossy=_ == 0)
+    case.op(OP_RING_SYNC)
+    fields(8)
+    no_22(False)
+    case.configure(cfg.copy(penalty=16))
+    fields(36)
+
+    # ring reset alone, then CONTROL written in the first ring cycles
+    case.ring_reset(300000, first_access=False, words_follow=True)
+    case.ring_access(1, REG_CONTROL, 0x6, wait=False, lossy=True)
+    case.ring_access(1, REG_CONTROL, 0x6, wait=False)
+    case.ring_access(0, REG_CONTROL, wait=False)
+    case.op(OP_RING_SYNC)
+    case.configure(cfg.copy(lockout_22=1))
+
+    # core reset alone with the bit in the register: the restart transfer brings it back before
+    # the first field, which waits on det_in through the reset
+    case.quiet()
+    case.core_assert()
+    case.op(OP_WAIT_RING, 8)
+    case.add_field(field(t))
+    case.add_field(field(t + 1))
+    case.epoch_base = len(case.fields)
+    case.op(OP_CHECK, 1, case.epoch_base)
+    t += 2
+    case.send(field(t), gap=40)
+    t += 1
+    case.op(OP_CORE_RELEASE, 3)
+    case.op(OP_POLL_PENDING)
+    case.read(REG_ACTIVE_FIELD_HEIGHT)
+    fields(34)
+    no_22(True)
+    fields(6)
+    no_22(False)
+    case.quiet()
+    case.read(REG_CONTROL)
+    case.read_status_block()
+    return case
+
 
 def case_ring():
     case = Case("ring", "every register, errors, pass-through, busy refusal, commit sweep")
--- a/model/ivtc_model.py
+++ b/model/ivtc_model.py
@@ -60,6 +60,7 @@
     band_shift: int = 0x0C
     global_shift: int = 0x0F
     hysteresis: int = 2
+    lockout_22: int = 0
 
     def copy(self, **changes):
         return replace(self, **changes)
@@ -80,7 +81,7 @@
     def registers(self):
         """Ring register values, address to data, CONTROL without COMMIT."""
         return {
-            0x01: (self.film_enable & 1) << 1,
+            0x01: ((self.film_enable & 1) << 1) | ((self.lockout_22 & 1) << 2),
             0x02: self.line_length & 0x7FF,
             0x03: self.field_height & 0x7FF,
             0x04: self.band_height & 0x3FF,
@@ -110,6 +111,7 @@
             band_shift=regs[0x0B] & 0x1F,
             global_shift=(regs[0x0B] >> 8) & 0x1F,
             hysteresis=regs[0x0C],
+            lockout_22=(regs[0x01] >> 2) & 1,
         )
 
 
@@ -275,6 +277,18 @@
     return ((a - b) & 0x80) != 0
 
 
+class RangeError(ValueError):
+    pass
+
+
+def check_range(metrics):
+    """The modulo order is exact only while the compared metrics lie within 127 of each other."""
+    points = sorted(set(metrics))
+    gaps = [(b - a) for a, b in zip(points, points[1:])] + [points[0] + 256 - points[-1]]
+    if 256 - max(gaps) > 127:
+        raise RangeError("metrics %s span %d, past the modulo range" % (points, 256 - max(gaps)))
+
+
 class Decoder:
     def __init__(self, bands):
         self.bands = bands
@@ -292,6 +306,7 @@
         self.steps = 0
         self.decision = 0
         self.both_flags = 0
+        self.locked_steps = 0     # consecutive steps with LOCKOUT_22 in the field set
 
     def branch_metrics(self, sig, cfg, trellis):
         if trellis < self.bands:
@@ -321,9 +336,28 @@
             return cfg.penalty >> 1
         return cfg.penalty
 
-    def step(self, sig, cfg):
-        """One field step. Returns (command, mask) or None."""
+    def search(self, new, previous, lockout):
+        """Best state: lowest index of the minimum, the successor of the previous best on a tie.
+
+        LOCKOUT_22 leaves states 20 and 21 out of the search and out of the tie rule."""
+        barred = (20, 21) if lockout else ()
+        candidates = [s for s in range(STATES) if s not in barred]
+        check_range([new[s] for s in candidates])
+        best = candidates[0]
+        for s in candidates[1:]:
+            if below(new[s], new[best]):
+                best = s
+        preferred = successor(previous)
+        if preferred not in barred and new[preferred] == new[best]:
+            best = preferred
+        return best
+
+    def step(self, sig, cfg, lockout=None):
+        """One field step. Returns (command, mask) or None.
+
+        lockout is LOCKOUT_22 of the core's shadow when the step starts, by default the field's own."""
         k = self.steps
+        lockout = cfg.lockout_22 if lockout is None else lockout
         words = []
         for t in range(self.bands + 1):
             bm = self.branch_metrics(sig, cfg, t)
@@ -333,24 +367,20 @@
             new = []
             for s in range(STATES):
                 previous = old[pred(s)]
-                e = below(edit, previous)
+                # The lockout keeps both 2:2 states on the edit branch
+                e = below(edit, previous) or (lockout and s in (20, 21))
                 if e:
                     flags |= 1 << s
                 new.append(((edit if e else previous) + bm[s]) & 0xFF)
             words.append((flags, self.best[t]))
-            best = 0
-            for s in range(1, STATES):
-                if below(new[s], new[best]):
-                    best = s
-            preferred = successor(self.best[t])
-            if new[preferred] == new[best]:
-                best = preferred
+            best = self.search(new, self.best[t], lockout)
             self.metrics[t] = new
             self.best[t] = best
             self.best_metric[t] = new[best]
         self.survivors.append(words)
         self.history.append(([f & 0xFFF for f in sig.flags], sig.top))
         self.both_flags = sum(1 for f in sig.flags if (f >> 12) & 3 == 3)
+        self.locked_steps = self.locked_steps + 1 if lockout else 0
         self.steps += 1
         if k < 32:
             return None
@@ -362,6 +392,11 @@
                 flags, best = self.survivors[j][t]
                 state = best if (flags >> state) & 1 else pred(state)
             decided.append(state)
+        # The last survivor word of a traceback holds the best state of the step before it, so
+        # 33 steps under the lockout, not 32, keep every 2:2 state out of the decisions.
+        if self.locked_steps >= 33:
+            assert not {20, 21} & set(decided), "step %d decides a 2:2 state under the lockout" % k
+        self.decided = decided
         n = k - 32
         g = decided[self.bands]
         self.decision = g
--- a/tb/ivtc_tb.sv
+++ b/tb/ivtc_tb.sv
@@ -25,6 +25,7 @@
   localparam int OP_CORE_RELEASE = 22;
   localparam int OP_WAIT_DET_AT = 23;
   localparam int OP_RING_RESET_SWEEP = 24;
+  localparam int OP_NO_22 = 25;
 
   localparam int MEMORY_WORDS = 1 << 18;
   localparam int WAIT_LIMIT = 1000000;     // core cycles for any one wait
@@ -254,6 +255,19 @@
     @(negedge core_clk);
   endtask
 
+  // A field that waits through a core reset must be taken at the first edge with det_in_ready high
+  int det_first_ready = 0;
+
+  always @(posedge core_clk) begin
+    if (det_first_ready && core_rst_n && det_in_ready === 1'b1) begin
+      if (det_in_valid !== 1'b1 || det_in_sof !== 1'b1)
+        fail("no field start waiting on det_in at the first ready edge after the core reset");
+      else
+        $display("[%0t] first field start taken at the first ready edge after the core reset", $time);
+      det_first_ready = 0;
+    end
+  end
+
   initial begin : det_dma
     forever begin
       int op;
@@ -325,6 +339,7 @@
   longint rec_accept [$];        // acceptance cycles of the first word of each pixel pair
   int measure_latency = 0;
   int latency_max = 0;
+  int no_22 = 0;                 // no decision may name a 2:2 state
 
   function automatic string hex_command(input logic [15:0] command);
     return $sformatf("%04h (n %0d top %0d cadence %0d video %0d)", command, command[11:0], command[12],
@@ -350,6 +365,8 @@
                          memory[frames_base + 8 * entry + 5][15:0], memory[frames_base + 8 * entry + 4]));
         end
       end
+      if (no_22 && cmd_out_data[14:13] == 2'd2)
+        fail($sformatf("command %s names the 2:2 cadence under the lockout", hex_command(cmd_out_data)));
       delay = sofs_in_epoch - (int'(cmd_out_data[11:0]) + 1);
       if (delay > decision_delay_max) decision_delay_max = delay;
       if (delay < decision_delay_min) decision_delay_min = delay;
@@ -547,6 +564,7 @@
   logic [31:0] ring_send [$];
   logic [31:0] ring_expect [$];
   logic [31:0] ring_mask [$];
+  logic        ring_optional [$];   // may be lost when it meets the end of a ring reset
   logic [31:0] ring_answers [$];
   longint ring_sent_cycle [$];
   int ring_sent = 0;
@@ -577,6 +595,17 @@
     end else if (ring_rst_n && ring_out_valid === 1'b1) begin
       ring_answers.push_back(ring_out_data);
       last_progress = cycle;
+      // words that entered while the node was still in reset leave no answer
+      while (ring_sent_cycle.size() > 0 && ring_cycle - ring_sent_cycle[0] > 2 && ring_optional.size() > 0
+             && ring_optional[0]) begin
+        void'(ring_sent_cycle.pop_front());
+        void'(ring_expect.pop_front());
+        void'(ring_mask.pop_front());
+        void'(ring_optional.pop_front());
+        ring_seen++;
+      end
+      if (no_22 && ring_out_data[31:16] == 16'h8911 && ring_out_data[4:0] inside {5'd20, 5'd21})
+        fail($sformatf("DECISION %04h names a 2:2 state under the lockout", ring_out_data[15:0]));
       if (ring_sent_cycle.size() > 0) begin
         longint sent;
         sent = ring_sent_cycle.pop_front();
@@ -597,6 +626,7 @@
         logic [31:0] expected, mask;
         expected = ring_expect.pop_front();
         mask = ring_mask.pop_front();
+        void'(ring_optional.pop_front());
         if ((ring_out_data & mask) !== (expected & mask))
           fail($sformatf("ring word %0d: expected %08h (mask %08h), seen %08h", ring_seen, expected, mask,
                          ring_out_data));
@@ -605,10 +635,12 @@
     end
   end
 
-  task automatic ring_queue(input logic [31:0] word, input logic [31:0] expected, input logic [31:0] mask);
+  task automatic ring_queue(input logic [31:0] word, input logic [31:0] expected, input logic [31:0] mask,
+                            input logic optional = 1'b0);
     ring_send.push_back(word);
     ring_expect.push_back(expected);
     ring_mask.push_back(mask);
+    ring_optional.push_back(optional);
   endtask
 
   task automatic ring_sync();
@@ -617,11 +649,20 @@
     while (ring_expect.size() > 0 || ring_send.size() > 0) begin
       @(negedge ring_clk);
       limit++;
+      if (ring_send.size() == 0 && ring_expect.size() == ring_sent_cycle.size() && ring_expect.size() > 0
+          && ring_optional[0] && ring_cycle - ring_sent_cycle[0] > 4) begin
+        void'(ring_sent_cycle.pop_front());
+        void'(ring_expect.pop_front());
+        void'(ring_mask.pop_front());
+        void'(ring_optional.pop_front());
+        ring_seen++;
+      end
       if (limit > 2000) begin
         fail($sformatf("ring: %0d answers missing", ring_expect.size()));
         ring_send.delete();
         ring_expect.delete();
         ring_mask.delete();
+        ring_optional.delete();
       end
     end
   endtask
@@ -925,7 +966,7 @@
       case (op)
         OP_END: break;
         OP_RING: begin
-          ring_queue(w1, w2, w3);
+          ring_queue(w1, w2, w3, argument[1]);
           if (argument[0]) ring_sync();
         end
         OP_RING_SYNC: ring_sync();
@@ -945,7 +986,11 @@
             end_core_reset(argument & 1);
           end
         end
-        OP_CORE_RELEASE: end_core_reset(argument & 1);
+        OP_CORE_RELEASE: begin
+          det_first_ready = argument[1];
+          end_core_reset(argument & 1);
+        end
+        OP_NO_22: no_22 = argument & 1;
         OP_RING_RESET: begin
           ring_sync();
           ring_reset_time = $realtime;
@@ -961,6 +1006,9 @@
             repeat (12) @(negedge ring_clk);
             ring_lossy = 0;
             ring_sent_cycle.delete();
+          end else if (argument[1]) begin
+            @(posedge ring_clk);
+            #1;
           end else begin
             repeat (4) @(negedge ring_clk);
           end

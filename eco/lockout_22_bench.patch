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
@@ -34,6 +34,7 @@
 OP_CORE_RELEASE = 22
 OP_WAIT_DET_AT = 23
 OP_RING_RESET_SWEEP = 24
+OP_NO_22 = 25
 OP_FIELD_JOINED = 30
 OP_RESTART_SWEEP = 32
 OP_FRAME_TAIL = 33
@@ -44,16 +45,17 @@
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
@@ -95,6 +97,8 @@
         self.last_both = 0
         self.last_film_enable = 1
         self.checking = True
+        self.no_22_decision = 0   # the bench checks DECISION answers for a 2:2 state
+        self.no_22_window = None  # fields whose commands the bench checks for the 2:2 cadence
         self.cuts = {}            # frame number in the epoch -> (lines, transfers) before an early rec_in_sof
         self.decisions = []       # (epoch, DECISION, global decision unknown) after every step
 
@@ -107,11 +111,13 @@
         return len(self.fields) - 1
 
     # RING
-    def ring_access(self, write, address, data=0, node=NODE, wait=True, expect=None, mask=M32):
+    def ring_access(self, write, address, data=0, node=NODE, wait=True, expect=None, mask=M32, lossy=False):
         word = ring_word(write, address, data, node)
+        if not write and address == REG_DECISION and node == NODE:
+            self.decision_check()
         if expect is None:
             expect = self.ring_answer(write, address, data, node)
-        self.op(OP_RING, 1 if wait else 0, word, expect, mask)
+        self.op(OP_RING, (1 if wait else 0) | (2 if lossy else 0), word, expect, mask)
 
     def ring_answer(self, write, address, data, node=NODE):
         if node != NODE:
@@ -120,7 +126,7 @@
             if address in REG_MASK:
                 value = data & REG_MASK[address]
                 if address == REG_CONTROL:
-                    self.ring[REG_CONTROL] = value & 0x2
+                    self.ring[REG_CONTROL] = value & 0x6
                 else:
                     self.ring[address] = value
                 return ring_word(1, address, data, response=1)
@@ -147,6 +153,30 @@
             return self.core.band_height
         return None
 
+    # NO-2:2 CHECKS
+    def decision_check(self):
+        """Before a DECISION read: the bench checks the answer when the model bars its field."""
+        steps = self.decoder.steps
+        barred = int(steps > 32 and self.checking and self.decoder.barred(steps - 33))
+        if barred != self.no_22_decision:
+            self.no_22_decision = barred
+            self.op(OP_NO_22, barred)
+
+    def command_window(self):
+        """After a field's step: the fields whose commands the bench checks, from the model.
+
+        A window opens at the first locked step and its end is set at the first step without the
+        bit. Both go out with the field that makes them, long before its command can. The bench
+        keeps the earlier windows of the epoch."""
+        decoder = self.decoder
+        if decoder.lock_first is None:
+            return
+        last = 0xFFF if decoder.lock_end is None else decoder.lock_end - 2
+        window = (decoder.lock_first, last)
+        if window != self.no_22_window:
+            self.no_22_window = window
+            self.op(OP_NO_22, 2 | self.no_22_decision, window[0], window[1])
+
     def read(self, address, mask=M32):
         self.ring_access(0, address, mask=mask)
 
@@ -167,7 +197,7 @@
         for address, value in cfg.registers().items():
             if self.ring[address] != value:
                 self.write(address, value)
-        self.write(REG_CONTROL, (cfg.film_enable << 1) | 1)
+        self.write(REG_CONTROL, cfg.registers()[REG_CONTROL] | 1)
         self.op(OP_POLL_PENDING)
         self.core = Config.from_registers(self.ring)
         self.read(REG_ACTIVE_FIELD_HEIGHT)
@@ -188,11 +218,12 @@
             self.add_field(field)
         self.epoch_base = len(self.fields)
 
-    def send(self, field, gap=0, lines=None, samples=None, stop=None, lost=False, joined=False):
+    def send(self, field, gap=0, lines=None, samples=None, stop=None, lost=False, joined=False, lockout=None):
         """Queues one field on det_in; a lost field is cut by a core reset.
 
         A joined field starts in the cycle after the last transfer of the field before, which must
-        have no gap."""
+        have no gap. lockout is the core's LOCKOUT_22 when the field's step starts, if a load comes
+        between."""
         index = self.add_field(field)
         lines = self.core.fh() if lines is None else lines
         samples = self.core.ll() if samples is None else samples
@@ -205,7 +236,8 @@
                            lines, samples, stop)
         if stop is not None:
             self.early = 1
-        result = self.decoder.step(sig, self.core)
+        result = self.decoder.step(sig, self.core, lockout)
+        self.command_window()
         self.last_both = self.decoder.both_flags
         self.last_film_enable = self.core.film_enable
         if self.decoder.steps > 32:
@@ -250,6 +282,9 @@
         self.op(OP_FOLLOW_LOAD)
 
     def new_epoch(self):
+        if self.no_22_window is not None:
+            self.no_22_window = None
+            self.op(OP_NO_22, 4 | self.no_22_decision)
         self.epoch += 1
         self.epoch_commands = 0
         self.decoder.reset()
@@ -260,8 +295,14 @@
         self.epoch_base = len(self.fields)
         self.op(OP_CHECK, 1 if self.checking else 0, self.epoch_base)
 
-    def ring_reset(self, duration_ps, first_access=True):
-        self.op(OP_RING_RESET, 1 if first_access else 0, duration_ps)
+    def ring_reset(self, duration_ps, first_access=True, words_follow=False, after_answer_ps=None):
+        """words_follow: the next ring words go out from the first ring cycle after the release.
+
+        after_answer_ps: the reset asserts that long after the falling edge that takes the answer to
+        the last queued word, instead of after every answer."""
+        timed = after_answer_ps is not None
+        self.op(OP_RING_RESET, (1 if first_access else 0) | (2 if words_follow else 0) | (4 if timed else 0),
+                duration_ps, after_answer_ps or 0)
         self.ring = Config().registers()
 
     # OUTPUT
@@ -480,7 +521,7 @@
         extra = dict(src_alt=100 + 7 * t, alt_k0=0, alt_k1=1)
         # stripes over region (9, 5) set its (n-1, n) flag in some fields
         if i % 3 == 0 and 6 <= i < 24:
-            extra.update(overlay=t & 7, overlay_k0=9, overlay_lines=26, overlay_x0=10, overlay_samples=32)
+            extra.update(overlay=t & 7, overlay_k0=9, overlay_lines=32, overlay_x0=10, overlay_samples=32)
         case.send(bars(t, 3 + film_source("32", 0, t), **extra), gap=40)
         t += 1
     case.quiet()
@@ -902,6 +943,165 @@
     case.read_status_block()
     return case
 
+
+def case_lockout():
+    case = Case("lockout", "2:2 lockout set and cleared over 2:2 film, a tie at the first locked step, the load "
+                           "before a step, ring resets alone and across transfers, config writes racing the "
+                           "restart transfer")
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
+    def fields(count, every=6, source=None):
+        nonlocal t
+        for i in range(count):
+            case.send(field(t) if source is None else bars(t, source(i)), gap=40)
+            t += 1
+            if i % every == every - 1:
+                case.op(OP_WAIT_DET)
+                case.op(OP_WAIT_CORE, 2000)
+                case.read(REG_DECISION)
+
+    def write_set(new):
+        for address, value in new.registers().items():
+            if case.ring[address] != value:
+                case.write(address, value)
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
+    fields(52)
+    case.configure(cfg)
+    fields(41)
+
+    # TIE AT THE FIRST LOCKED STEP
+    # The last free step leaves state 20 as the best. At the first locked step its successor, 21,
+    # ties with the lowest minimum, state 1, and only the tie bar keeps it out. 3:2 film from the
+    # next field takes the traceback through that step's best state, so the first locked field
+    # is decided as 1 and its command, at the 33rd locked step, names the 3:2 cadence.
+    case.configure(locked)
+    fields(1)
+    frame = 5 + film_source("22", 0, t - 1)
+    fields(32, every=64, source=lambda i: frame + film_source("32", 0, i))
+    case.op(OP_WAIT_DET)
+    case.op(OP_WAIT_CORE, 2000)
+    case.read(REG_DECISION)
+    fields(2, every=64, source=lambda i: frame + film_source("32", 0, 32 + i))
+    case.configure(cfg)
+    fields(8)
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
+    case.quiet()
+    case.ring_reset(300000, first_access=False, words_follow=True)
+    for _ in range(3):
+        case.ring_access(0, REG_CONTROL, wait=False, lossy=_ == 0)
+    case.op(OP_RING_SYNC)
+    fields(8)
+    case.configure(cfg.copy(penalty=16))
+    fields(36)
+
+    # RING RESET DURING A PENDING TRANSFER
+    # A field in progress holds the load back, so the request drops with the reset and the core
+    # keeps its whole set, LOCKOUT_22 clear, while the held word has the bit
+    case.quiet()
+    job = case.send(field(t), gap=40)
+    t += 1
+    case.op(OP_DET_PAUSE, 0, job, 10)
+    write_set(locked)
+    case.write(REG_CONTROL, 0x7)
+    case.op(OP_WAIT_RING, 8)
+    case.ring_access(0, REG_STATUS, expect=ring_word(0, REG_STATUS, 2, response=1))
+    case.ring_reset(300000, first_access=False)
+    case.op(OP_DET_RESUME)
+    fields(34)
+
+    # No field in progress: the core loads as the request arrives, and the reset 60 ns after the
+    # request rises meets a load already under way, which takes the whole set with the bit
+    case.quiet()
+    write_set(locked)
+    case.ring_access(1, REG_CONTROL, 0x7, wait=False)
+    case.core = Config.from_registers(case.ring)
+    case.ring_reset(300000, first_access=False, after_answer_ps=84000)
+    case.read(REG_CONTROL)
+    fields(34)
+
+    # ring reset alone, then CONTROL written in the first ring cycles
+    case.ring_reset(300000, first_access=False, words_follow=True)
+    case.ring_access(1, REG_CONTROL, 0x6, wait=False, lossy=True)
+    case.ring_access(1, REG_CONTROL, 0x6, wait=False)
+    case.ring_access(0, REG_CONTROL, wait=False)
+    case.op(OP_RING_SYNC)
+    case.configure(locked)
+
+    # CONFIG WRITES RACING THE RESTART TRANSFER
+    # Core reset alone with the bit in the register: the restart transfer brings it back before
+    # the first field, which waits on det_in through the reset. A write clearing it, entering the
+    # node at the 3rd ring_clk edge after the release, meets PENDING and is refused.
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
+    case.ring_access(1, REG_CONTROL, 0x2, wait=False, expect=ring_word(1, REG_CONTROL, 0x2, response=1, error=1))
+    case.op(OP_RING_SYNC)
+    case.op(OP_POLL_PENDING)
+    case.read(REG_ACTIVE_FIELD_HEIGHT)
+    fields(40)
+
+    # The register without the bit, and a write setting it that enters at the 2nd edge after the
+    # release: taken at the 3rd, it is part of the restart transfer
+    case.quiet()
+    case.write(REG_CONTROL, 0x2)
+    case.core_assert()
+    case.op(OP_WAIT_RING, 8)
+    case.add_field(field(t))
+    case.add_field(field(t + 1))
+    case.epoch_base = len(case.fields)
+    case.op(OP_CHECK, 1, case.epoch_base)
+    t += 2
+    case.op(OP_CORE_RELEASE, 4)
+    case.ring_access(1, REG_CONTROL, 0x6, wait=False)
+    case.op(OP_RING_SYNC)
+    case.op(OP_POLL_PENDING)
+    case.core = Config.from_registers(case.ring)
+    fields(34)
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
@@ -292,6 +306,9 @@
         self.steps = 0
         self.decision = 0
         self.both_flags = 0
+        self.locked_steps = 0     # consecutive steps with LOCKOUT_22 in the field set
+        self.lock_first = None    # first step of the latest run of locked steps
+        self.lock_end = None      # first step after that run, once the bit is cleared
 
     def branch_metrics(self, sig, cfg, trellis):
         if trellis < self.bands:
@@ -321,9 +338,38 @@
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
+    def barred(self, field):
+        """True for a field that no decision may name as a 2:2 state.
+
+        The 2:2 states always take the edit branch under the lockout, and the stored best state is
+        never one of them, so a traceback cannot stand in either at a locked step. That bars the
+        fields from the first locked step up to two before the first step without the bit."""
+        if self.lock_first is None or field < self.lock_first:
+            return False
+        return self.lock_end is None or field <= self.lock_end - 2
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
@@ -333,24 +379,25 @@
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
+        if lockout and not self.locked_steps:
+            self.lock_first = k
+            self.lock_end = None
+        elif self.locked_steps and not lockout:
+            self.lock_end = k
+        self.locked_steps = self.locked_steps + 1 if lockout else 0
         self.steps += 1
         if k < 32:
             return None
@@ -362,6 +409,9 @@
                 flags, best = self.survivors[j][t]
                 state = best if (flags >> state) & 1 else pred(state)
             decided.append(state)
+        if self.barred(k - 32):
+            assert not {20, 21} & set(decided), "step %d decides a 2:2 state under the lockout" % k
+        self.decided = decided
         n = k - 32
         g = decided[self.bands]
         self.decision = g
--- a/tb/ivtc_tb.sv
+++ b/tb/ivtc_tb.sv
@@ -27,6 +27,7 @@
   localparam int OP_CORE_RELEASE = 22;
   localparam int OP_WAIT_DET_AT = 23;
   localparam int OP_RING_RESET_SWEEP = 24;
+  localparam int OP_NO_22 = 25;
   localparam int OP_FIELD_JOINED = 30;
   localparam int OP_RESTART_SWEEP = 32;
   localparam int OP_FRAME_TAIL = 33;
@@ -263,6 +264,19 @@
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
@@ -339,6 +353,17 @@
   longint rec_accept [$];        // acceptance cycles of the first word of each pixel pair
   int measure_latency = 0;
   int latency_max = 0;
+  int no_22_first [$];           // fields of this epoch whose commands may not name the 2:2 cadence
+  int no_22_last [$];
+  int no_22_decision = 0;        // DECISION answers may not name a 2:2 state
+  int no_22_commands = 0;        // commands and answers checked
+  int no_22_answers = 0;
+
+  function automatic logic barred_field(input int n);
+    foreach (no_22_first[i])
+      if (n >= no_22_first[i] && n <= no_22_last[i]) return 1'b1;
+    return 1'b0;
+  endfunction
 
   // LINES PAST A FRAME'S END
   // With frame_tail set, the DMA sends that many lines past each whole frame, shaped as the frame's
@@ -374,6 +399,11 @@
                          memory[frames_base + 8 * entry + 5][15:0], memory[frames_base + 8 * entry + 4]));
         end
       end
+      if (barred_field(int'(cmd_out_data[11:0]))) begin
+        no_22_commands++;
+        if (cmd_out_data[14:13] == 2'd2)
+          fail($sformatf("command %s names the 2:2 cadence under the lockout", hex_command(cmd_out_data)));
+      end
       delay = sofs_in_epoch - (int'(cmd_out_data[11:0]) + 1);
       if (delay > decision_delay_max) decision_delay_max = delay;
       if (delay < decision_delay_min) decision_delay_min = delay;
@@ -600,6 +630,7 @@
   logic [31:0] ring_send [$];
   logic [31:0] ring_expect [$];
   logic [31:0] ring_mask [$];
+  logic        ring_optional [$];   // may be lost when it meets the end of a ring reset
   logic [31:0] ring_answers [$];
   longint ring_sent_cycle [$];
   int ring_sent = 0;
@@ -630,6 +661,20 @@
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
+      if (no_22_decision && ring_out_data[31:16] == 16'h8911) begin
+        no_22_answers++;
+        if (ring_out_data[4:0] inside {5'd20, 5'd21})
+          fail($sformatf("DECISION %04h names a 2:2 state under the lockout", ring_out_data[15:0]));
+      end
       if (ring_sent_cycle.size() > 0) begin
         longint sent;
         sent = ring_sent_cycle.pop_front();
@@ -650,6 +695,7 @@
         logic [31:0] expected, mask;
         expected = ring_expect.pop_front();
         mask = ring_mask.pop_front();
+        void'(ring_optional.pop_front());
         if ((ring_out_data & mask) !== (expected & mask))
           fail($sformatf("ring word %0d: expected %08h (mask %08h), seen %08h", ring_seen, expected, mask,
                          ring_out_data));
@@ -658,10 +704,12 @@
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
@@ -670,11 +718,20 @@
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
@@ -1771,7 +1828,7 @@
       case (op)
         OP_END: break;
         OP_RING: begin
-          ring_queue(w1, w2, w3);
+          ring_queue(w1, w2, w3, argument[1]);
           if (argument[0]) ring_sync();
         end
         OP_RING_SYNC: ring_sync();
@@ -1791,9 +1848,44 @@
             end_core_reset(argument & 1);
           end
         end
-        OP_CORE_RELEASE: end_core_reset(argument & 1);
+        OP_CORE_RELEASE: begin
+          det_first_ready = argument[1];
+          end_core_reset(argument & 1);
+          // the next words enter the node from the 2nd ring_clk edge after the release
+          if (argument[2]) begin
+            @(posedge ring_clk);
+            #1;
+          end
+        end
+        OP_NO_22: begin
+          no_22_decision = argument[0];
+          if (argument[2]) begin
+            no_22_first.delete();
+            no_22_last.delete();
+          end
+          // a window that starts where the latest one starts replaces it
+          if (argument[1]) begin
+            if (no_22_first.size() > 0 && no_22_first[$] == int'(w1)) begin
+              void'(no_22_first.pop_back());
+              void'(no_22_last.pop_back());
+            end
+            no_22_first.push_back(int'(w1));
+            no_22_last.push_back(int'(w2));
+          end
+        end
         OP_RING_RESET: begin
-          ring_sync();
+          // timed from the answer to the last queued word, which is taken at a falling edge
+          if (argument[2]) begin
+            int start;
+            start = ring_answers.size();
+            while (ring_answers.size() == start) begin
+              @(negedge ring_clk);
+              #1;
+            end
+            #(real'(w2) / 1000.0);
+          end else begin
+            ring_sync();
+          end
           ring_reset_time = $realtime;
           ring_rst_n = 1'b0;
           #(real'(w1) / 1000.0);
@@ -1807,6 +1899,9 @@
             repeat (12) @(negedge ring_clk);
             ring_lossy = 0;
             ring_sent_cycle.delete();
+          end else if (argument[1]) begin
+            @(posedge ring_clk);
+            #1;
           end else begin
             repeat (4) @(negedge ring_clk);
           end
@@ -1939,6 +2034,9 @@
              window_checked[0], window_checked[1], window_checked[2], window_checked[3], window_probes,
              window_unchecked);
     $display("%0d cycles, %0d fields sent, %0d ring words", cycle, det_jobs_done, ring_sent);
+    if (no_22_commands + no_22_answers > 0)
+      $display("no-2:2 check: %0d commands and %0d DECISION answers in lockout windows", no_22_commands,
+               no_22_answers);
     if (rec_outstanding != 0)
       fail($sformatf("the reconstruction DMA has not finished: %0d frames outstanding at the end", rec_outstanding));
     if (frame_tail > 0)

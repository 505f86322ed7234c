--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,7 @@
 from irc_fp import fma64, round_pack, unpack
 from irc_model import (Cluster, header, forward, OP_PANEL32, OP_RESID, OP_LOAD, OP_UPDATE,
                        REG_ID, REG_RING_STATUS, REG_OP, REG_STATUS, REG_PANEL_CFG, REG_LOAD_CFG,
-                       REG_THRESH_HI, REG_THRESH_LO, REG_NORM_HI, REG_NORM_LO)
+                       REG_THRESH_HI, REG_THRESH_LO, REG_NORM_HI, REG_NORM_LO, REG_CYCLES)
 
 ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -72,6 +72,22 @@
 # Case writer
 # ----------------------------------------------------------------------------
 
+def cycles_excess(code, target, beats):
+    """CYCLES over the port window with the stream offered early, no gaps and
+    res_ready high, or None where the figure does not hold."""
+    if code == OP_PANEL32:
+        return 4
+    if code == OP_RESID:
+        return 5
+    if code == OP_LOAD and target in (0, 1):
+        return 8
+    if code == OP_LOAD and target == 2 and beats >= 3:
+        return 10
+    if code == OP_UPDATE and beats >= 3:
+        return 15
+    return None
+
+
 class Case:
 
     def __init__(self, name, watchdog):
@@ -80,9 +96,15 @@
         self.lines = []
         self.beats = []
         self.lanes = []
+        self.gaps = False
+        self.ready = 0
         self.emit("watchdog", watchdog)
 
     def emit(self, command, *args):
+        if command == "gaps":
+            self.gaps = args[0] != 0 and args[1] != 0
+        elif command == "ready":
+            self.ready = args[0]
         self.lines.append(" ".join([command] + ["%x" % (a & 0xFFFFFFFF) for a in args]))
 
     def note(self, text):
@@ -121,6 +143,23 @@
     def read(self, addr, gap=0):
         self.access(0, addr, 0, gap)
 
+    def cycles(self, mode=2, slot=0, excess=None):
+        """CYCLES read. The model knows only the reset value and an ERR; the bench
+        checks any other count against the port relations (mode 1 while the
+        operation runs, mode 2 after it has ended, and mode 3, with an excess,
+        for an exact total)."""
+        err, value, mask = self.model.access(0, REG_CYCLES)
+        if err:
+            self.read(REG_CYCLES)
+        elif mask:
+            assert value == 0
+            self.emit("cyc", 0, 0)
+        elif excess is not None:
+            assert mode == 2
+            self.emit("cyc", 3, slot, excess)
+        else:
+            self.emit("cyc", mode, slot)
+
     def race(self, command, write, addr, data, allow, delay=0):
         """Access whose outcome is open; the bench records which one it saw."""
         head = header(0, write, 0, 0, addr)
@@ -136,12 +175,28 @@
     def load_cfg(self, target, beats, base):
         self.write(REG_LOAD_CFG, target | ((beats - 1) << 8) | (base << 16))
 
-    def start(self, code, beats, base=None, last=None, holds=(), check=True, run=True, timeout=None):
+    def start(self, code, beats, base=None, last=None, holds=(), check=True, run=True, timeout=None,
+              early=False, reads=0, slot=0):
         """Start an operation with a ring write of OP and stream its beats.
 
         beats: list of 256-bit beats, or None with base pointing at beats
-        already written. With run=False only the OP write is issued.
+        already written. With run=False only the OP write is issued. early
+        offers the stream before the OP write, reads is the number of CYCLES
+        reads while the operation runs, and slot keeps its total for the
+        rate from CYCLES. An early stream with no gaps, holds or backpressure
+        gets the exact check of the total where the operation has one.
         """
+        excess = None
+        if early and last is None and not holds and not self.gaps and self.ready == 0:
+            excess = cycles_excess(code, self.model.target(), self.model.stream_beats(code))
+        lanes, timeout = self.launch(code, beats, base, last, holds, timeout, early)
+        for _ in range(reads):
+            self.cycles(1)
+        self.complete(timeout, check, slot, excess)
+        return lanes
+
+    def launch(self, code, beats, base=None, last=None, holds=(), timeout=None, early=False):
+        """OP write and stream, with the results armed; returns the lanes and a time-out."""
         count = self.model.stream_beats(code)
         if base is None:
             base = self.add_beats(beats)
@@ -156,17 +211,24 @@
         self.emit("expect", lane_base, lane_count, wide)
         for after, cycles in holds:
             self.emit("rlow", after, cycles)
+        if early:
+            self.emit("stream", base, count, count - 1 if last is None else last)
         self.emit("acc", header(0, 1, 0, 0, REG_OP), 0, code, header(1, 1, 0, 0, REG_OP), 0, code,
                   0xFFFF, 0xFFFF, 0)
-        self.emit("stream", base, count, count - 1 if last is None else last)
+        if not early:
+            self.emit("stream", base, count, count - 1 if last is None else last)
         if timeout is None:
             timeout = 40 * count + 4 * lane_count + 4000
+        return lanes, timeout
+
+    def complete(self, timeout, check=True, slot=0, excess=None):
+        """Wait for the running operation to end and check STATUS and CYCLES."""
         self.emit("swait", timeout)
         self.emit("ewait", timeout)
         self.emit("idle", 200)
         if check:
             self.read(REG_STATUS)
-        return lanes
+            self.cycles(2, slot, excess)
 
     def finish(self):
         self.emit("end")
@@ -328,9 +390,18 @@
     case.read(REG_ID)
     load(case, 0, [rand64(rng) for _ in range(32)], base=0x40)
     case.configure(panels=3, passes=4, vsrc=0, vbase=0x40)
-    case.start(OP_PANEL32, fp32_panels(rng, 12, lambda r: [rand32(rng, -20, 20) for _ in range(8)]))
+    base = case.add_beats(fp32_panels(rng, 12, lambda r: [rand32(rng, -20, 20) for _ in range(8)]))
+    case.start(OP_PANEL32, None, base=base)
     case.emit("fig_fp32")
     case.read(REG_OP)
+
+    # Fill and drain cost the same in both operations, so their counts
+    # differ by the passes of the extra panels alone.
+    case.note("sustained FP32 rate from CYCLES, one and three panels a tile")
+    for slot, panels in ((1, 1), (2, 3)):
+        case.configure(panels=panels, passes=4, vsrc=0, vbase=0x40)
+        case.start(OP_PANEL32, None, base=base, early=True, reads=1, slot=slot)
+    case.emit("fig_cycles", 1, 3)
     case.finish()
 
 
@@ -755,7 +826,7 @@
     model.core_reset()
     case.emit("cwait", 12)
     case.emit("crst_off", probe_base, 40)
-    for addr in (REG_OP, REG_STATUS, REG_PANEL_CFG, REG_LOAD_CFG, REG_THRESH_LO, REG_NORM_LO):
+    for addr in (REG_OP, REG_STATUS, REG_PANEL_CFG, REG_LOAD_CFG, REG_THRESH_LO, REG_NORM_LO, REG_CYCLES):
         case.read(addr)
     load(case, 0, [rand64(rng) for _ in range(32)])
     case.configure(panels=1, passes=4)
@@ -781,7 +852,7 @@
         model.core_reset()
         case.emit("cwait", 12)
         case.emit("crst_off", probe_base, 40)
-        for addr in (REG_STATUS, REG_NORM_HI, REG_NORM_LO):
+        for addr in (REG_STATUS, REG_NORM_HI, REG_NORM_LO, REG_CYCLES):
             case.read(addr)
 
         # Small integers keep every FMA exact, so no flag may show
@@ -805,6 +876,8 @@
     case.read(REG_PANEL_CFG)
     case.read(REG_ID)
     case.read(REG_RING_STATUS)
+    case.read(REG_CYCLES)
+    case.write(REG_CYCLES, 0)
     model.core_in_reset = False
 
     case.note("ring write in the first cycles after the core reset ends")
@@ -820,6 +893,9 @@
         case.emit("race_op_tail", probe_base)
         model.core_reset()
         model.x[0:4] = [None] * 4
+
+    # An OP write that took effect after its reset leaves a count open
+    model.cycles = None
     case.read(REG_THRESH_LO)
 
     case.note("long core reset while a write waits for the core")
@@ -863,6 +939,7 @@
     case.emit("rrst_off")
     case.emit("rsync")
     case.read(REG_PANEL_CFG)
+    case.cycles(1)
 
     case.note("the residual completes with its configuration")
     case.emit("swait", 8000)
@@ -873,6 +950,7 @@
     case.read(REG_NORM_LO)
     case.read(REG_PANEL_CFG)
     case.read(REG_THRESH_HI)
+    case.cycles(2)
 
     case.note("ring reset while a core write is in flight")
     old = model.thresh & 0xFFFFFFFF
@@ -910,6 +988,148 @@
     case.write(REG_THRESH_LO, 0x8888)
     case.read(REG_THRESH_LO)
     case.read(REG_RING_STATUS)
+
+    case.note("core reset while CYCLES counts a residual")
+    load(case, 0, [rand64(rng, -2, 2) for _ in range(4)])
+    load(case, 2, [rand64(rng, -2, 2) for _ in range(1024)])
+    case.configure(panels=1)
+    beats = fp64_panels(rng, 4, lambda t, p, r: [rand64(rng, -2, 2) for _ in range(4)])
+    lanes = copy.deepcopy(model)
+    lanes.access(1, REG_OP, OP_RESID)
+    lane_base, count = case.add_lanes(lanes.run(beats))
+    case.emit("expect", lane_base, count, 1)
+    case.write(REG_OP, OP_RESID)
+    case.emit("stream", case.add_beats(beats), 1024, 1023)
+    case.cycles(1)
+    case.cycles(1)
+    case.emit("crst_on")
+    model.core_reset()
+    case.emit("cwait", 30)
+    model.core_in_reset = True
+    case.read(REG_CYCLES)
+    case.write(REG_CYCLES, 0x100)
+    case.read(REG_STATUS)
+    case.read(REG_RING_STATUS)
+    model.core_in_reset = False
+
+    case.note("CYCLES read in the first cycles after the core reset ends")
+    case.race("racc_crst", 0, REG_CYCLES, 0, 0x6)
+    case.cycles(0)
+    case.emit("probe", probe_base, 40)
+    case.read(REG_STATUS)
+    case.cycles(0)
+
+    case.note("the count starts again with the next operation")
+    load(case, 0, [rand64(rng) for _ in range(1024)])
+    case.cycles(2)
+
+    case.note("ring reset while CYCLES counts FP32 passes")
+    case.configure(panels=1, passes=4)
+    lanes = copy.deepcopy(model)
+    lanes.access(1, REG_OP, OP_PANEL32)
+    lane_base, count = case.add_lanes(lanes.run(case.beats[fp32_base:fp32_base + 1024]))
+    case.emit("expect", lane_base, count, 0)
+    case.write(REG_OP, OP_PANEL32)
+    case.emit("stream", fp32_base, 1024, 1023)
+    case.cycles(1)
+    case.emit("rrst_on")
+    case.emit("ridle", 6)
+    case.emit("rrst_off")
+    model.ring_reset()
+
+    case.note("CYCLES read in the first cycle after the ring reset ends is dropped")
+    case.race("racc", 0, REG_CYCLES, 0, 0x1)
+    case.cycles(1)
+    case.read(REG_PANEL_CFG)
+    case.cycles(1)
+    model.run(case.beats[fp32_base:fp32_base + 1024])
+    case.complete(8000)
+    case.emit("cwait", 100)
+    case.cycles(2)
+    case.finish()
+
+
+def cycles():
+    """CYCLES during and after every operation type, and the writes that keep it."""
+    rng = random.Random(909)
+    case = Case("cycles", 120000)
+    model = case.model
+
+    case.note("zero from the reset, and a write ends with ERR")
+    case.cycles(0)
+    case.write(REG_CYCLES, 0x1234)
+    case.cycles(0)
+
+    case.note("LOAD at one beat a cycle and at one every two cycles")
+    for target in (0, 2):
+        case.load_cfg(target, 256, 0)
+        case.start(OP_LOAD, vector_beats([rand64(rng, -2, 2) for _ in range(1024)]), reads=2)
+        case.emit("cwait", 200)
+        case.cycles(2)
+
+    case.note("UPDATE with idle gaps")
+    case.emit("gaps", 7, 0x05010302)
+    case.load_cfg(0, 256, 0)
+    case.start(OP_UPDATE, vector_beats([rand64(rng, -4, -2) for _ in range(1024)]), reads=3)
+    case.emit("gaps", 0, 0)
+
+    case.note("RESID over eight columns")
+    case.configure(panels=2)
+    case.start(OP_RESID, fp64_panels(rng, 8, lambda t, p, r: [rand64(rng, -3, 3) for _ in range(4)]), reads=3)
+    case.read(REG_NORM_HI)
+    case.cycles(2)
+
+    case.note("PANEL32 with random backpressure")
+    case.emit("ready", 1, 0xA0)
+    case.configure(panels=1, passes=8, vsrc=0, vbase=0x100)
+    fp32_base = case.add_beats(fp32_panels(rng, 4))
+    case.start(OP_PANEL32, None, base=fp32_base, reads=3)
+    case.emit("ready", 0, 0)
+
+    # A counter narrower than 17 bits wraps during the hold
+    case.note("count beyond 2^16 cycles with res_ready held low")
+    case.configure(panels=1, passes=1, vsrc=0, vbase=0x100)
+    case.start(OP_PANEL32, None, base=fp32_base, holds=[(1, 66000)], reads=2, timeout=80000)
+
+    case.note("writes while busy leave the count running")
+    case.configure(panels=1, passes=4, vsrc=1, vbase=0x200)
+    lanes, timeout = case.launch(OP_PANEL32, None, base=fp32_base)
+    case.cycles(1)
+
+    # The model has already run the operation, so it is made busy again for
+    # the writes that meet it.
+    model.busy = 1
+    for addr in (REG_OP, REG_CYCLES, REG_PANEL_CFG):
+        case.write(addr, OP_PANEL32)
+    model.busy = 0
+    case.cycles(1)
+    case.complete(timeout)
+    case.emit("cwait", 300)
+    case.cycles(2)
+
+    case.note("a one-beat LOAD restarts the count")
+    load(case, 1, [rand64(rng) for _ in range(4)], base=0x3FC)
+    case.cycles(2)
+
+    # Two lengths of each operation. LOAD target 2 and UPDATE start at three
+    # beats, the shortest for which their excess holds.
+    case.note("exact totals with the stream offered early, no gaps and res_ready high")
+    for target, lengths in ((0, (1, 64)), (1, (3, 256)), (2, (3, 40))):
+        for beats in lengths:
+            case.load_cfg(target, beats, 0x100)
+            case.start(OP_LOAD, vector_beats([rand64(rng, -2, 2) for _ in range(4 * beats)]), early=True,
+                       reads=int(beats >= 256))
+    for beats in (3, 37):
+        case.load_cfg(0, beats, 0x100)
+        case.start(OP_UPDATE, vector_beats([rand64(rng, -4, -2) for _ in range(4 * beats)]), early=True)
+    for panels in (1, 2):
+        case.configure(panels=panels)
+        case.start(OP_RESID, fp64_panels(rng, 4 * panels, lambda t, p, r: [rand64(rng, -3, 3) for _ in range(4)]),
+                   early=True, reads=1)
+    base = case.add_beats(fp32_panels(rng, 8))
+    for panels, passes in ((1, 1), (2, 3)):
+        case.configure(panels=panels, passes=passes, vsrc=0, vbase=0x100)
+        case.start(OP_PANEL32, None, base=base, early=True, reads=1)
     case.finish()
 
 
@@ -924,12 +1144,12 @@
     case.write(REG_ID, 0x12345678)
     case.read(REG_RING_STATUS)
     for addr in (REG_OP, REG_STATUS, REG_PANEL_CFG, REG_LOAD_CFG, REG_THRESH_HI, REG_THRESH_LO,
-                 REG_NORM_HI, REG_NORM_LO):
+                 REG_NORM_HI, REG_NORM_LO, REG_CYCLES):
         case.read(addr)
-    for addr in (0x02, 0x0F, 0x18, 0x40, 0x7F):
+    for addr in (0x02, 0x0F) + tuple(range(REG_CYCLES + 1, 0x20)) + (0x40, 0x7F):
         case.read(addr)
         case.write(addr, 0xFFFFFFFF)
-    for addr in (REG_STATUS, REG_NORM_HI, REG_NORM_LO):
+    for addr in (REG_STATUS, REG_NORM_HI, REG_NORM_LO, REG_CYCLES):
         case.write(addr, 0xFFFFFFFF)
         case.read(addr)
     for addr in (REG_PANEL_CFG, REG_LOAD_CFG, REG_THRESH_HI, REG_THRESH_LO):
@@ -952,16 +1172,27 @@
     case.emit("expect", 0, 0, 0)
     case.emit("acc", header(0, 1, 0, 0, REG_OP), 0, OP_LOAD, header(1, 1, 0, 0, REG_OP), 0, OP_LOAD,
               0xFFFF, 0xFFFF, 0)
-    for addr in (REG_OP, REG_PANEL_CFG, REG_LOAD_CFG, REG_THRESH_HI, REG_THRESH_LO):
+    case.cycles(1)
+    for addr in (REG_OP, REG_PANEL_CFG, REG_LOAD_CFG, REG_THRESH_HI, REG_THRESH_LO, REG_CYCLES):
         case.write(addr, 0x00000102)
     case.read(REG_STATUS)
     case.read(REG_OP)
     case.read(REG_LOAD_CFG)
+    case.cycles(1)
     model.run(beats)
     case.emit("stream", base, 4, 3)
     case.emit("swait", 1000)
     case.emit("idle", 20)
     case.read(REG_STATUS)
+    case.cycles(2)
+
+    case.note("writes that end with ERR leave CYCLES as it is")
+    for addr, data in ((REG_CYCLES, 0), (REG_OP, 0), (REG_OP, 7), (REG_CYCLES, OP_LOAD), (REG_CYCLES, 0xFFFFFFFF)):
+        case.write(addr, data)
+        case.cycles(2)
+    case.load_cfg(3, 4, 0)
+    case.write(REG_OP, OP_LOAD)
+    case.cycles(2)
 
     case.note("framing errors")
     case.load_cfg(1, 6, 0x20)
@@ -975,6 +1206,7 @@
     case.emit("swait", 1000)
     case.emit("idle", 20)
     case.read(REG_STATUS)
+    case.cycles(2)
     model.access(1, REG_OP, OP_LOAD)
     model.run(beats, -1)
     case.emit("acc", header(0, 1, 0, 0, REG_OP), 0, OP_LOAD, header(1, 1, 0, 0, REG_OP), 0, OP_LOAD,
@@ -983,6 +1215,7 @@
     case.emit("swait", 1000)
     case.emit("idle", 20)
     case.read(REG_STATUS)
+    case.cycles(2)
     case.start(OP_LOAD, None, base=base)
 
     case.note("frames for other nodes and responses pass through")
@@ -1106,7 +1339,7 @@
     case.finish()
 
 
-RUNS = [workload, resid, vecload, special, backpressure, reset, ring, panel]
+RUNS = [workload, resid, vecload, special, backpressure, reset, ring, panel, cycles]
 
 
 def main():
--- a/model/irc_model.py
+++ b/model/irc_model.py
@@ -24,8 +24,9 @@
 REG_THRESH_LO   = 0x15
 REG_NORM_HI     = 0x16
 REG_NORM_LO     = 0x17
+REG_CYCLES      = 0x18
 
-ID_VALUE = 0x49524301
+ID_VALUE = 0x49524302
 
 OP_PANEL32 = 1
 OP_RESID   = 2
@@ -36,7 +37,7 @@
 LOAD_CFG_MASK  = 0x03FCFF03
 
 CORE_REGS = (REG_OP, REG_STATUS, REG_PANEL_CFG, REG_LOAD_CFG,
-             REG_THRESH_HI, REG_THRESH_LO, REG_NORM_HI, REG_NORM_LO)
+             REG_THRESH_HI, REG_THRESH_LO, REG_NORM_HI, REG_NORM_LO, REG_CYCLES)
 WRITABLE = (REG_OP, REG_PANEL_CFG, REG_LOAD_CFG, REG_THRESH_HI, REG_THRESH_LO)
 
 WORDS = 1024
@@ -93,6 +94,7 @@
         self.load_cfg = 0
         self.thresh = 0
         self.norm = 0
+        self.cycles = 0
         self.pending = None
 
     def ring_reset(self):
@@ -149,6 +151,8 @@
         if self.core_in_reset:
             return 1, data if write else 0, 0xFFFFFFFF if write else 0
         if not write:
+            if addr == REG_CYCLES and self.cycles is None:
+                return 0, 0, 0
             return 0, self.read(addr), 0xFFFFFFFF
         if addr not in WRITABLE or self.busy:
             return 1, data, 0xFFFFFFFF
@@ -174,6 +178,7 @@
             REG_THRESH_LO: self.thresh & 0xFFFFFFFF,
             REG_NORM_HI: self.norm >> 32,
             REG_NORM_LO: self.norm & 0xFFFFFFFF,
+            REG_CYCLES: self.cycles or 0,
         }[addr]
 
     def start(self, code):
@@ -187,6 +192,10 @@
         self.framing = 0
         self.flags = 0
         self.pending = code
+
+        # The count depends on timing at the ports, so the model leaves it
+        # open and the bench checks it against the port relations.
+        self.cycles = None
         return 0
 
     # Operations

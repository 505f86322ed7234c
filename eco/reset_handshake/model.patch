diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -168,6 +168,16 @@
         self.emit(command, head, data >> 16, data & 0xFFFF, resp, rdata >> 16, rdata & 0xFFFF, 0xFFFF, 0xFFFF,
                   allow, delay)
 
+    def pulse(self, write, addr, data, fall, width, clear=False):
+        """Access met by a core reset pulse of width ps that falls fall ps after the
+        ring edge taking the third flit. The bench judges the outcome from where
+        the pulse lies; the model is left as the reset leaves it. clear keeps a
+        pulse shorter than the core period between core edges."""
+        before = 0 if write else self.model.read(addr)
+        self.model.core_reset()
+        after = 0 if write else self.model.read(addr)
+        self.emit("pulse_acc", header(0, write, 0, 0, addr), data, fall, width, before, after, int(clear))
+
     # Operations
     def configure(self, panels=1, passes=1, vsrc=0, vbase=0):
         self.write(REG_PANEL_CFG, (panels - 1) | ((passes - 1) << 8) | (vsrc << 12) | (vbase << 16))
@@ -1339,7 +1349,208 @@
     case.finish()
 
 
-RUNS = [workload, resid, vecload, special, backpressure, reset, ring, panel, cycles]
+# Bench clock periods in ps
+CLK_PS = 869.5
+RING_PS = 4014
+
+# Passes of the PANEL32 that reads back the ring pulse loads
+PULSE_PASSES = 16
+PANEL_ROWS = 256
+
+
+def pulse_write():
+    """Short core resets against ring writes of THRESH_LO and OP, across the release window."""
+    case = Case("pulse_write", 150000)
+    probe_base = case.add_beats([pack([d(float(4 * n + w + 1)) for w in range(4)], 64) for n in range(21)])
+
+    # A request raised within two core cycles of the rise may end either
+    # way. The grid is offset by half a step to keep off the window's edges.
+    low = RING_PS - 2 * CLK_PS
+    high = RING_PS + 2 * CLK_PS
+    widths = [300, 600] + [round(k * CLK_PS) for k in range(1, 6)]
+
+    def rises(width, step, count):
+        points = [round(low + (n + 0.5) * step) for n in range(-2, count)]
+        if width >= CLK_PS:
+            points += [round(high + width / 2), round(high + width - 100)]
+        points.append(round(high + width + 2 * CLK_PS + 300))
+        return points
+
+    index = 0
+    for width in widths:
+        case.note("THRESH_LO writes against core reset pulses of %d ps" % width)
+        for rise in rises(width, CLK_PS / 4, 18):
+            index += 1
+            case.write(REG_THRESH_LO, 0x3C3C0000 + index)
+            value = 0xC3C30000 + index
+            case.pulse(1, REG_THRESH_LO, value, rise - width, width, clear=True)
+            case.emit("pulse_chk", REG_THRESH_LO, value, 0)
+
+    for width in widths:
+        case.note("one-beat LOAD started against core reset pulses of %d ps" % width)
+        for rise in rises(width, CLK_PS / 2, 9):
+            case.pulse(1, REG_OP, OP_LOAD, rise - width, width, clear=True)
+            case.emit("pulse_op", probe_base)
+
+    # An OP write that took effect leaves OP at 3, which the model does not
+    # know, so one more reset brings both to the reset values.
+    case.note("registers after a last core reset")
+    case.emit("crst_on")
+    case.model.core_reset()
+    case.emit("cwait", 4)
+    case.emit("crst_off", probe_base, 20)
+    for addr in (REG_OP, REG_STATUS, REG_LOAD_CFG, REG_THRESH_LO):
+        case.read(addr)
+    case.finish()
+
+
+def reset_edge():
+    """No stream or ring transfer at the first edge after a reset pin falls."""
+    rng = random.Random(1111)
+    case = Case("reset_edge", 250000)
+    model = case.model
+    probe_base = case.add_beats([pack([rand64(rng) for _ in range(4)], 64) for _ in range(4)])
+    fp32_base = case.add_beats(fp32_panels(rng, 4))
+    vector = [rand64(rng) for _ in range(32)]
+
+    # Every interrupted pass sees the same vector and panels
+    lanes = copy.deepcopy(model)
+    lanes.x[0:32] = vector
+    lanes.panel_cfg = 3 << 8
+    lanes.access(1, REG_OP, OP_PANEL32)
+    lane_base, count = case.add_lanes(lanes.run(case.beats[fp32_base:fp32_base + 1024]))
+
+    # The offsets stay inside a core period of either grade (800 ps at 1.25 GHz)
+    for offset, delay in ((40, 0), (200, 150), (400, 300), (600, 450), (760, 600)):
+        case.note("rst_n falls %d ps after a clk edge while both streams transfer" % offset)
+        load(case, 0, vector)
+        case.configure(panels=1, passes=4)
+        case.emit("expect", lane_base, count, 0)
+        case.write(REG_OP, OP_PANEL32)
+        case.emit("stream", fp32_base, 1024, 1023)
+        case.emit("cwait", delay)
+        case.emit("crst_drop", offset)
+        model.core_reset()
+        case.emit("cwait", 6)
+        case.emit("crst_off", probe_base, 40)
+        for addr in (REG_STATUS, REG_OP, REG_PANEL_CFG):
+            case.read(addr)
+        case.cycles(0)
+
+    case.note("a whole FP32 pass after the core resets")
+    load(case, 0, vector)
+    case.configure(panels=1, passes=1)
+    case.start(OP_PANEL32, None, base=fp32_base)
+
+    head = header(0, 1, 0, 3, REG_THRESH_LO)
+    for offset in (100, 1000, 2000, 3000, 3900):
+        case.note("ring_rst_n falls %d ps after a ring_clk edge while a frame is forwarded" % offset)
+        case.emit("flit", 1, head)
+        case.emit("flit", 0, 0x1234)
+        case.emit("flit", 0, 0x5678)
+        case.emit("rrst_drop", offset, 6)
+        model.ring_reset()
+        case.emit("rout", 1, forward(head), 0)
+        case.emit("rquiet", 20)
+        case.write(REG_THRESH_LO, 0x2468A000 + offset)
+        case.read(REG_THRESH_LO)
+        case.read(REG_RING_STATUS)
+        case.emit("flit", 1, head)
+        case.emit("flit", 0, 0x9ABC)
+        case.emit("flit", 0, offset)
+        case.emit("rsync")
+        case.emit("rout", 1, forward(head), 0)
+        case.emit("rout", 0, 0x9ABC, 1)
+        case.emit("rout", 0, offset, 1)
+        case.emit("rquiet", 4)
+
+    case.note("a short operation after the ring resets")
+    load(case, 1, [rand64(rng) for _ in range(16)], base=0x40)
+    ring_pulse_loads(case, rng)
+    case.finish()
+
+
+def ring_pulse_loads(case, rng):
+    """OP writes of short LOADs met by ring reset pulses, from before the core
+    takes the write to after the node has seen the acknowledge."""
+    model = case.model
+    identity = case.add_beats(fp32_panels(rng, 4, identity_row))
+    old = [rand64(rng) for _ in range(8)]
+    new = [rand64(rng) for _ in range(8)]
+    later = [rand64(rng) for _ in range(8)]
+    old_beats = case.add_beats(vector_beats(old))
+
+    # Falls in ps after the ring edge that takes the third flit. The request
+    # is raised one ring cycle later and the core takes it two to four core
+    # cycles after that. The response was seen to start some 24 ns after the
+    # third flit, so the last fall comes after the node has seen the
+    # acknowledge. Steps are shorter than a core cycle of either grade.
+    falls = [3000, 4600] + list(range(5400, 24000, 650)) + [26000]
+    widths = {2: (600, 6000), 1: (2500, 12000)}
+    vbase = 0x200
+
+    # Pass q of the readback returns the 8 words at vbase + 8q through
+    # identity panels. A pass holds the words of two one-beat loads, and
+    # a block of its results is kept for each set of them that ran.
+    def readback(words):
+        copy_model = copy.deepcopy(model)
+        copy_model.x[0:8] = words
+        copy_model.panel_cfg = 0
+        copy_model.access(1, REG_OP, OP_PANEL32)
+        return case.add_lanes(copy_model.run(case.beats[identity:identity + 4 * PANEL_ROWS]))[0]
+
+    for beats in (2, 1):
+        share = 2 // beats
+        offered = case.add_beats(vector_beats(new[:4 * beats] + later))
+        blocks = []
+        for select in range(1, 1 << share):
+            words = []
+            for i in range(share):
+                words += new[:4 * beats] if select >> i & 1 else old[4 * beats * i:4 * beats * (i + 1)]
+            blocks.append(readback(words))
+        points = [(fall, width) for width in widths[beats] for fall in falls]
+        for first in range(0, len(points), share * PULSE_PASSES):
+            batch = points[first:first + share * PULSE_PASSES]
+            passes = (len(batch) + share - 1) // share
+            case.note("LOAD OP writes of %d beats against ring reset pulses, %d to %d of %d" %
+                      (beats, first + 1, first + len(batch), len(points)))
+            case.configure(panels=1, passes=passes, vbase=vbase)
+            for q, (fall, width) in enumerate(batch):
+                case.load_cfg(0, beats, vbase + 4 * beats * q)
+                case.emit("rpulse_op", fall, width, beats, offered, beats + len(later) // 4,
+                          old_beats + beats * (q % share))
+                for n in range(4 * beats):
+                    model.x[vbase + 4 * beats * q + n] = old[4 * beats * (q % share) + n]
+
+            # The model keeps the old words, and the bench puts in the block
+            # for the loads that ran in each pass
+            model.access(1, REG_OP, OP_PANEL32)
+            lanes = model.run(case.beats[identity:identity + 4 * PANEL_ROWS])
+            lane_base, count = case.add_lanes(lanes)
+            case.emit("rpulse_expect", lane_base, blocks[0], len(batch), share, PANEL_ROWS)
+            case.emit("stream", identity, 4 * PANEL_ROWS, 4 * PANEL_ROWS - 1)
+            case.emit("acc", header(0, 1, 0, 0, REG_OP), 0, OP_PANEL32, header(1, 1, 0, 0, REG_OP), 0, OP_PANEL32,
+                      0xFFFF, 0xFFFF, 0)
+            case.complete(40 * 4 * PANEL_ROWS + 4 * count + 4000, excess=4)
+
+
+def pulse_read():
+    """THRESH_LO reads whose response the node copies across a short core reset."""
+    case = Case("pulse_read", 80000)
+    offsets = sorted(set(list(range(3000, 4200, 100)) + list(range(4200, 4401, 10)) + list(range(4500, 6400, 100)) +
+                         list(range(6400, 6701, 10)) + list(range(6800, 8001, 100))))
+    for width in (300, 1800):
+        case.note("THRESH_LO reads against core reset pulses of %d ps" % width)
+        for fall in offsets:
+            case.write(REG_THRESH_LO, 0x12345678)
+            case.pulse(0, REG_THRESH_LO, 0, fall, width)
+    case.read(REG_THRESH_LO)
+    case.read(REG_STATUS)
+    case.finish()
+
+
+RUNS = [workload, resid, vecload, special, backpressure, reset, ring, panel, cycles, pulse_write, reset_edge,
+        pulse_read]
 
 
 def main():

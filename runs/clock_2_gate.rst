.. ============================================================================
.. clock_2_gate.rst : the grade's gated adders clocked early, and the tap's line
.. ============================================================================

Clock run 2: the grade's clock gate and the tap's delay line
============================================================

Question
--------

Sign-off run 11 failed ``irc_cluster_1250_eco2`` on the clock check: two
registers on port paths, ``u_update.g_adder[0].u_add.c3_total[48]`` and
``[45]``, were clocked 44.1 ps before the mean of the top's registers at SS
(411 against 455.1 ps), against 5% of the 800 ps period. The same layout's
flat timing missed by 2.8 ps at SS on the input path from ``pnl_valid`` to
``u_pnl_in.entry_q[0][0]``. Why are those registers early, and why does the
top as a whole clock ahead of the tiles?

Method
------

``make clock-arrivals-LEVEL`` (``scripts/clock/arrivals.tcl``, new) reads a
cluster database with the level's flow constraints and propagated clocks and
reports at SS the mean and range of ``clk`` at the top's registers, the tile
clock pins, the clock gate, each delay buffer, and every register on a port
path (reached from a non-clock input other than ``scan_en`` and
``test_mode``, or reaching an output; 733 on ``clk``). The flow's own logs
give the estimate that the clock step works with.

Findings
--------

The two registers are scan chain ends (a path from ``scan_in`` reaches
their ``SI`` pins, and ``SI`` keeps its setup check in func mode), and both
hang on the tree behind the update adders' clock gate
``u_update.u_adder_gate.u_icg``, which clocks 1,218 registers. The gate takes
its clock from the tap's first buffer, one buffer ahead of the tap's own
tree, and the tree builder, which builds the gated tree alone, makes it
shorter still. In the flow's estimate after the tree the gated registers
were at 474.3 ps and the other top registers at 522.5 ps; routed, the whole
gated tree was early by the same amount.

The tap's delay line, meant to bring the top's mean arrival to the tiles'
registers, stopped after one buffer: it read each buffer's gain at the tap's
input, where a new buffer sharpens the slew, and so counted more gain than
the registers saw (the registers' mean rose by 16.1 ps, and 17.3 ps of the
33.4 ps shortfall remained). Routed, the top's registers sat about 23 ps
before the tiles' (tile pins 263 to 272 ps plus about 210 ps of tile insertion
from its view, against 455 ps).

Change
------

Two settings of the grade's own (``flow/irc_cluster_1250/setup.tcl``); the
released cluster's steps are unchanged and its rebuilt DEF is the same file
(sha256 c2360035...):

* ``gate_delay_buffer``: buffers at each clock gate's clock pin, added one at
  a time until the gate's registers meet the mean of the other top
  registers (within half a step), with the buffers and the nets on both of
  their sides held as clock nets. A first run without that hold had timing
  repair buffer the net into the first buffer as a signal: the gated tree
  came out about 170 ps late once routed and the base missed setup by
  73.5 ps, so that run was thrown away.
* ``tap_delay_by_registers``: the tap's line reads each gain at the
  registers' mean.

Result
------

Base rebuilt (``make irc_cluster_1250-final``, 5 min 12 s at 8 threads):
two BUFx4 at the gate (+51.6 ps at the gated registers in the estimate),
two BUFx12f at the tap (top registers at 554.7 against the tiles' 549.4 ps
in the estimate). The flow's final report reads +17.7 ps setup and +7.6 ps
hold (the base of sign-off run 11: +3.8 and +7.6 ps).

Arrivals at SS, ``make clock-arrivals-irc_cluster_1250_eco2`` with each
base's own extracted parasitics (``6_final.spef``) on the fix's database:

=====================================  ==========================  ==========================
                                       fix of sign-off run 11      fix on the new base
=====================================  ==========================  ==========================
top registers, mean                    455.0 ps                    479.5 ps
top registers, range                   406.2 to 493.3 ps           452.0 to 504.7 ps
tile clock pins                        258.7 to 267.1 ps           259.1 to 261.1 ps
clock gate, CLK / GCLK                 254.4 / 291.9 ps            340.4 / 370.8 ps
port register farthest from the mean   ``c3_total[48]``, -46.9 ps  ``entry_q[1][210]``, -10.7 ps
=====================================  ==========================  ==========================

The fix on the new base (``make eco2``) takes 18 spares in 7 groups and
wires 60 nets. Five of the count bits' QN nets now run above M4, so eight
taps come from the inverters on Q, in two NAND4s (the mapping took one
NAND4 until now). No net that the fix touches runs above M4 in the new
base, so the frozen table again keeps V4 and above; ``signoff run ...
--only frozen`` passed 17 of 17 items. The flat timing of the fix (``make
checks-flat-grade`` with the fix's settings) reads +17.7 ps at SS in func
mode (was -2.8 ps), +6.1 ps hold at FF, +100.8 ps in shift at SS.
Equivalence of the fix with its RTL: PASS (14 s).

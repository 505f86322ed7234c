.. ============================================================================
.. signoff_9_grade.rst : the 1.25 GHz grade from an empty build folder
.. ============================================================================

Sign-off run 9: the 1.25 GHz grade
==================================

Purpose
-------

Run 9 judges the two levels of the grade, ``irc_tile_1250`` and
``irc_cluster_1250``, as grade run 2 left them. A clean clone of commit
6682879 with an empty build folder was built with ``make`` (12 min 22 s, the
stages whose scripts had changed since the tools' result cache was filled
running in full), then the sign-off command ran on the tile and on the
cluster with ``-j 6 --record``, one after the other, then ``make
checks-grade`` and the hand-off with its checks. A first whole run of the
cluster, beside a CI run, was killed by the kernel for want of memory 14
minutes in and is not counted.

The same ``make`` rebuilt the levels of release 1.1 with the changed scripts.
Their final DEF files equal those of sign-off run 8 (SHA-256 55ebf2d3... for
the tile, c2360035... for the cluster, 8bb130da... for the ECO level), and the
grade's equal those of grade run 2 (49cf2c85... and 204beeb4...).

Results
-------

=====================  ======================  ==========================
item                   ``irc_tile_1250``       ``irc_cluster_1250``
=====================  ======================  ==========================
verdict                SIGNOFF PASS            SIGNOFF OPEN (ir)
checks passed          27                      27
setup slack, SS        +25.7 ps                +18.9 ps
hold slack, FF         +4.0 ps                 +6.6 ps
power (workload, TT)   160.0 mW                706.4 mW
static drop            0.94% VDD, 0.92% VSS    3.50% VDD, 4.33% VSS (open)
coverage               100% / 100%             99.93% / 99.83%
mutants, all           29 of 30                28 of 30
mutants, control       20 of 20                19 of 20
goals                  1 of 1                  2 of 2
levels                 n/a                     the tile's run says PASS
DRC and router         0 / 0                   0 / 0
=====================  ======================  ==========================

The worst setup paths are the tile's FP32 reduction
(``u_dot32.row_c8[130]`` to ``u_dot32.total_less_c9[52]``) and, at the
cluster, the path from ``res_ready`` into the result queue. The lock check
is not applicable in a clone outside the project's folder, and the record
check is not applicable in a run with ``--record``, which writes the figures
into ``runs/signoff.csv``. The cluster's bench passed every test and printed
32 FP32 products a cycle at the ports and from two ``CYCLES`` totals.

The cluster's drop item is the tool item of release 1.1 at the grade's
power::

   OPEN  ir           0 of 2 items passed, 1132 s
         fail drop/VDD: 3.4971 % (at most 2), 24.5 mV at u_tile0 (35.211, 96.56) [open: tool: ...]
         fail drop/VSS: 4.3257 % (at most 2), 30.3 mV at u_tile0 (44.154, 85.623) [open: tool: ...]

The own check on the same layout and power (``make checks-top-ir-grade``)
reads::

   power: 706.42 mW over 237919 instances (4 x fakeram_256x128 with 7.0 mW, 4 x irc_tile with 160.0483975880105 mW)
     drop_VDD                       pass      1.397%     2.000%  9.78 mV at u_store.g_macro\[0\].u_x.u_macro_clkbuf (207.9000, 225.4500)
     drop_VSS                       pass      1.455%     2.000%  10.18 mV at clkbuf_4_4_0_clk_top_1_out (235.3860, 175.5000)

With the tile pins left whole (``TOP_IR_SPLIT_UM=0``) the same check reads
3.496% and 4.324%, the command's figures, at ``u_tile0`` (35.211, 96.56) and
(44.154, 85.623). The row ``irc_cluster_1250:ir`` stands in
``signoff/pending`` with these figures.

Target checks and hand-off
--------------------------

``make checks-grade`` passed all 21 of its checks in 9 min 27 s. Their main
lines are listed below.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
floorplan, placed and finished         pass at both levels; tile utilization
                                       63.0% finished (62.4% placed)
channels, aspect                       10.02 um; 1.301
insertion, skew                        555.7 ps flat; 48.5 ps in each tile,
                                       73.3 ps across the cluster
macro clocks                           0.2 to 39.7 ps ahead of their registers
SLVT share                             tile 5.0%, top 8.8%
withdrawn macro                        none in netlists, DEF files or platform
four-state reset                       pass (tile RTL, patched cluster RTL)
scan shift                             tile 8, top 4 and flat 36 chains
flat timing, func SS / FF              +18.5 / +6.1 ps
flat timing, shift SS / FF             +146.2 / +6.1 ps
top drop, own check                    1.397% VDD, 1.455% VSS
``CYCLES`` proof                       19 of 19 runs as expected
=====================================  ==========================================

``make handoff handoff-check handoff-check-fault`` ran on the same clone
(35 min 31 s, mostly the 48 SDC sessions and their slack sessions, beside the
cluster's CI run). It delivered 72 files of four levels (the tile and
cluster of release 1.1 and the grade's two) and passed::

   [handoff] comparisons passed 24 of 24, budget checks passed 24 of 24, 0 FAIL
   BUDGET irc_tile_1250 func ss ... worst +4.46 (bc_data[35] fall hold clk)
   BUDGET irc_cluster_1250 func ff ... worst +8.98 (pnl_data[232] fall hold clk)
   CHECK handoff_sdc PASS 0.0000 1

The grade's views differ from their levels' timing by at most 0.69 ps in the
tile and 0.84 ps in the cluster. The four fault cases failed as they must.
The views and figures of release 1.1 equal those of views run 2.

Not run
-------

The levels of release 1.1 were not judged again in this run: their layouts
are identical to those of sign-off run 8, which stands for them. The drop was
not analysed at other bump offsets.

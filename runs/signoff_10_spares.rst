.. ============================================================================
.. signoff_10_spares.rst : release 1.3, spare base and metal-only fix
.. ============================================================================

Sign-off run 10: release 1.3
============================

Purpose
-------

Run 10 judges the two cluster levels of release 1.3, the spare base
``irc_cluster_1250`` of spare run 1 and the metal-only fix
``irc_cluster_1250_eco2`` of fix run 1, and the grade's tile
``irc_tile_1250`` under them. A clean clone of commit b5288e3 with an empty
build folder was built with ``make``, which built every level in 657 s
(10 min 57 s). The sign-off command then ran with ``-j 6 --record`` on the
tile, the base and the fix, one after the other, followed by ``make
checks-grade``, ``make checks-grade-eco2`` and ``make handoff handoff-check
handoff-check-fault``. The steps, their exit status and their times are
listed below.

==========================================  ======  ===========
Step                                        Status  Time
==========================================  ======  ===========
``make``                                    0       657 s
sign-off, ``irc_tile_1250``                 0       1,293 s
sign-off, ``irc_cluster_1250``              0       2,919 s
sign-off, ``irc_cluster_1250_eco2``         0       2,673 s
``make checks-grade``                       0       636 s
``make checks-grade-eco2``                  0       636 s
hand-off and its checks                     2       1,807 s
==========================================  ======  ===========

The final DEF files of this build are listed below by the first eight
digits of their SHA-256. The levels of release 1.1 equal sign-off run 8, the
grade's tile equals run 9, and both cluster levels of release 1.3 equal the
working build that made fix run 1.

===========================  ========  ====================
Level                        SHA-256   Same as
===========================  ========  ====================
``irc_tile``                 55ebf2d3  sign-off run 8
``irc_cluster``              c2360035  sign-off run 8
``irc_cluster_eco1``         8bb130da  sign-off run 8
``irc_tile_1250``            49cf2c85  sign-off run 9
``irc_cluster_1250``         87d420e7  fix run 1 (base)
``irc_cluster_1250_eco2``    3beeeb92  fix run 1
===========================  ========  ====================

The spare mapping of this build printed the 21 spares in 8 groups and the 64
nets of fix run 1.

Results
-------

The verdicts and main figures of the three whole runs are listed below.

=====================  =========================  =========================  =========================
Item                   ``irc_tile_1250``          ``irc_cluster_1250``       ``irc_cluster_1250_eco2``
=====================  =========================  =========================  =========================
verdict                SIGNOFF PASS               SIGNOFF OPEN (ir)          SIGNOFF OPEN (ir)
checks passed          27                         27                         28
setup, func, SS        +25.7 ps                   +30.5 ps                   +30.5 ps
hold, func, FF         +4.0 ps                    +7.4 ps                    +7.4 ps
setup, shift, SS       +5.77 ns                   +139.9 ps                  +139.8 ps
hold, shift, FF        +4.0 ps                    +7.4 ps                    +7.4 ps
power (workload, TT)   160.05 mW                  706.91 mW                  706.91 mW
static drop            0.94% VDD, 0.92% VSS       3.50% VDD, 4.33% VSS       3.50% VDD, 4.33% VSS
                                                  (open)                     (open)
coverage, lines        100%, 706 of 706           99.93%, 1454 of 1455       99.93%, 1454 of 1455
coverage, branches     100%, 241 of 241           99.83%, 603 of 604         99.83%, 603 of 604
mutants, all           29 of 30                   28 of 30                   28 of 30
mutants, control       20 of 20                   19 of 20                   19 of 20
equivalence, RTL       6 of 6, 6 of 6             6 of 6, 6 of 6             6 of 6, 6 of 6
frozen                 n/a                        n/a                        17 of 17, 0 changes
goals                  1 of 1                     2 of 2                     7 of 7
levels                 n/a                        the tile's run says        the tile's run says
                                                  PASS                       PASS
DRC and router         0 / 0                      0 / 0                      0 / 0
=====================  =========================  =========================  =========================

The equivalence row gives the final netlist against the synthesized netlist
and the synthesized netlist against the RTL, the patched RTL of revision 3
at the fix. The fix counts one check more than the base, the frozen check,
which the base's configuration does not set. Its 17 items are ``ports``,
``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers``,
``clock_tree`` and the layers V4 to M9, each with 0 changes against the
base's final DEF. The fix's goals read::

   pass cells_added : 0 (at most 0)
   pass cells_removed : 0 (at most 0)
   pass cells_moved : 0 (at most 0)
   pass cells_resized : 0 (at most 0)
   pass nets_rerouted : 64 (at most 64)

The worst setup path of both cluster levels runs inside the update adder
(``u_update.g_adder[1].u_add.c2_subtract`` to ``c3_total[48]``), and the
worst hold path from ``u_pnl_in.entry_q[0][152]`` to the scan input of
``entry_q[1][248]``. The command times the cluster with the tile's Liberty
views and reports the worst path of each kind only. The flat timing of the
target checks, across the hierarchy, reads +16.8 ps on the fix (below). The
tile's worst setup path is the FP32 reduction of run 9 at the same +25.7 ps.

The fix's layout has 962 um more wire and 488 more vias than the base, and
its power is 0.004 mW higher. Both benches passed every test and
printed 32 FP32 products a cycle at the ports and from two ``CYCLES``
totals. The lock check is not applicable in a clone outside the project's
folder, and the record check not in a run with ``--record``, which wrote
the figures into ``runs/signoff.csv``.

The drop item of both cluster levels is the tool item of release 1.2, with
the same figures::

   OPEN  ir           0 of 2 items passed, 1040 s
         fail drop/VDD: 3.4969 % (at most 2), 24.5 mV at u_tile0 (35.211, 96.56) [open: tool: ...]
         fail drop/VSS: 4.3256 % (at most 2), 30.3 mV at u_tile0 (44.154, 85.623) [open: tool: ...]

The rows ``irc_cluster_1250:ir`` and ``irc_cluster_1250_eco2:ir`` stand in
``signoff/pending``. The own check on each layout is given under the target
checks below.

The command's mutant draw for the fix holds no mutant of the new saturation
condition. Its 30 and 20 draws fall elsewhere, and its three survivors are
those of run 9 (``irc_fma64_lzc`` in tile 2, the RESID done mask and the
result queue's last flag). The own mutants of saturation run 1 (``make
checks-saturation-mutants``, 11 of 11 caught) stand for the new condition.
The command's coverage counts the new ``if`` both ways without saturation,
and the saturating hold itself is reached only by the directed run of
saturation run 1. The uncovered line is the default of the register file's
write ``case``, as in run 9.

Before and after
----------------

The grade's cluster of release 1.2 (run 9) and the two levels of release
1.3 are compared below.

=====================================  ======================  ======================  ======================
Figure                                 Release 1.2, run 9      Base, run 10            Fix, run 10
=====================================  ======================  ======================  ======================
verdict                                SIGNOFF OPEN (ir)       SIGNOFF OPEN (ir)       SIGNOFF OPEN (ir)
setup, func, SS                        +18.9 ps                +30.5 ps                +30.5 ps
hold, func, FF                         +6.6 ps                 +7.4 ps                 +7.4 ps
setup, shift, SS                       +153.6 ps               +139.9 ps               +139.8 ps
power (workload, TT)                   706.4 mW                706.9 mW                706.9 mW
drop, sign-off model                   3.50% / 4.33%           3.50% / 4.33%           3.50% / 4.33%
drop, own check                        1.397% / 1.455%         1.498% / 1.569%         1.499% / 1.569%
insertion delay, ``clk``               555.7 ps                534.7 ps                534.7 ps
skew across the cluster, in a tile     73.3 / 48.5 ps          92.9 / 48.5 ps          92.7 / 48.5 ps
macro clocks ahead of registers        0.2 to 39.7 ps          0.2 to 39.7 ps          0.2 to 39.7 ps
SLVT share, top                        8.8%                    8.2%                    8.2%
flat timing, func SS / FF              +18.5 / +6.1 ps         +19.5 / +6.1 ps         +16.8 / +6.1 ps
flat timing, shift SS / FF             +146.2 / +6.1 ps        +96.5 / +6.1 ps         +96.4 / +6.1 ps
longest top chain, ring chain          2,977, 141              3,015, 145              3,015, 145
cells, finished, all levels            338,452                 340,616                 340,616
cells, the command's count             267,443                 267,443                 267,467
=====================================  ======================  ======================  ======================

The finished counts are those of the final stage summaries, taps included,
as in the cluster plan (section 1.2). The top holds 63,716 cells at both
levels and each tile 69,225. The command's ``all_levels_cells`` counts the
synthesized logic cells instead (35,743 for the base's top, 35,767 for the
fix's synthesis of the patched RTL, and 57,925 a tile), so it leaves out the
spares, taps and repair.

The rebuilt base's clock tree has 117 more sinks (9,049 top sinks on
``clk``, 147 on ``ring_clk``). Its earliest top sink is reached at 441.8 ps,
against 482.4 ps in run 9, which widens the skew across the cluster to
92.9 ps against the 120 ps limit. The earliest sink was not traced. The
flat shift figure is that of the spine (``FLAT shift ss setup spine
slack=96.5``), 49.7 ps below run 9, and its path was not traced either.

Target checks
-------------

``make checks-grade`` on the base and ``make checks-grade-eco2`` on the fix
each passed all their checks (21 and 20) in 10 min 36 s. The fix's set has
no placed-stage floorplan check of its own, since the fix keeps the base's
placement. Their main lines are listed below.

=====================================  ==========================  ==========================
Check                                  Base                        Fix
=====================================  ==========================  ==========================
floorplan, placed and finished         pass; tile 63.0% finished   pass (finished); tile
                                       (62.4% placed)              63.0% (62.4% placed)
channels, aspect                       10.02 um; 1.301             10.02 um; 1.301
insertion, skew                        534.7 ps; 48.5 ps in each   534.7 ps; 48.5 ps in each
                                       tile, 92.9 ps across        tile, 92.7 ps across
macro clocks                           0.2 to 39.7 ps ahead        0.2 to 39.7 ps ahead
SLVT share                             tile 5.0%, top 8.2%         tile 5.0%, top 8.2%
withdrawn macro                        none                        none
four-state reset                       pass (tile, release 1.1     pass (tile, patched RTL of
                                       patched RTL)                the fix)
scan shift                             tile 8, top 4, flat 36      tile 8, top 4, flat 36
                                       chains, 0 errors            chains, 0 errors
flat timing, func SS / FF              +19.5 / +6.1 ps             +16.8 / +6.1 ps
flat timing, shift SS / FF             +96.5 / +6.1 ps             +96.4 / +6.1 ps
top drop, own check                    1.498% VDD, 1.569% VSS      1.499% VDD, 1.569% VSS
``CYCLES`` proof                       42 of 42 runs as expected   42 of 42 runs as expected
=====================================  ==========================  ==========================

The own drop check on the fix reads::

   power: 706.91 mW over 239333 instances (4 x fakeram_256x128 with 7.0 mW, 4 x irc_tile with 160.0483975880105 mW)
     drop_VDD                       pass      1.499%     2.000%  10.49 mV at clkbuf_4_2_0_clk_top_1_out (214.5960, 163.8900)
     drop_VSS                       pass      1.569%     2.000%  10.98 mV at FILLER_608_3964 (214.4340, 164.1600)
   CHECK top_ir PASS 1.569 2.000

Its figures stand for the command's drop item at both cluster levels. The
flat func SS figure of the fix equals the ``CYCLES`` class of fix run 1
(+16.8 ps), and the report does not name its path. The ``CYCLES`` proof ran
both revisions, 21 runs each, with every fault run ending in its
counterexample.

Hand-off
--------

``make handoff handoff-check handoff-check-fault`` ran on the same clone
for 30 min 7 s and ended with status 2. The hand-off delivered 72 files of
four levels, the grade's cluster from the fix level as the manifest names
it, and its SDC check passed (``CHECK handoff_sdc PASS 0.0000 1``). The
view check failed on three of its 24 comparisons::

   CHECK handoff_model_irc_cluster_1250_shift_ss FAIL 26.67 5
   CHECK handoff_model_irc_cluster_1250_shift_tt FAIL 20.06 5
   CHECK handoff_model_irc_cluster_1250_shift_ff FAIL 15.31 5
   [handoff] comparisons passed 21 of 24, budget checks passed 24 of 24, 3 FAIL

The shift views of the fix level differ from the level's own shift timing
on the two ``rst_n`` setup arcs alone. Every other of the 2,020 values lies
within 0.79 ps. The views give the longer delay, so they are pessimistic,
and every budget check passes on them. The ``rst_n`` arcs are listed
below at each corner, as the check compares them.

===========  ======  =========  ==========  ========  ============  =============
Arc          Corner  View (ps)  Level (ps)  Mismatch  View margin   Level margin
===========  ======  =========  ==========  ========  ============  =============
fall setup   SS      248.09     221.42      26.67     +144.53       +171.19
rise setup   SS      263.13     245.77      17.36     +129.49       +146.84
fall setup   TT      159.17     139.11      20.06     +326.46       +346.53
rise setup   TT      159.87     151.22      8.65      +325.76       +334.41
fall setup   FF      107.92     92.61       15.31     +429.29       +444.60
rise setup   FF      102.93     97.91       5.02      +434.28       +439.30
===========  ======  =========  ==========  ========  ============  =============

In run 9 the same arcs of the release 1.2 cluster matched to 0.00 ps
(181.38 ps for the fall at SS). The cause was not investigated in this run.
Because ``handoff-check`` failed, make stopped before
``handoff-check-fault``. It was then run alone on the same clone (17 min,
with the hand-off made again), and all four fault cases were caught: the
moved clock reference pin in the SDC comparison, the shifted ``bc_slot``
arc, the lengthened ``scan_out[2]`` output budget and the func view in
shift mode on ``rst_n``.

The worst port arcs through the delivered views are listed below. The
views of release 1.1 and of the grade's tile give the figures of run 9.

============================  =====================================  ==================
Level                         Worst arc                              Run 9
============================  =====================================  ==================
``irc_tile``                  +5.02 ps (``scan_in[5]`` hold, SS)     +5.02 ps
``irc_cluster``               +10.84 ps (``pnl_data[24]`` hold, FF)  +10.84 ps
``irc_tile_1250``             +4.46 ps (``bc_data[35]`` hold, SS)    +4.46 ps
``irc_cluster_1250`` (fix)    +10.19 ps (``pnl_data[243]`` hold,     +8.98 ps
                              FF)
============================  =====================================  ==================

The func views of the fix level compare with the level within 0.79 ps at
every corner.

Not run
-------

The hand-off's fault cases (``make handoff-check-fault``) ran alone after
the failing step and caught all four faults, but
the hand-off checks of release 1.3 fail until the shift views of the grade's
cluster agree with the fix level. The levels of release 1.1 were rebuilt
with DEF files identical to run 8 and were not judged again. The grade's
tile equals run 9 and was judged again with the same figures. The directed
saturation run (``make checks-saturation``) and its mutants were not part of
this run. The directed run of fix run 1 stands, on the working build whose
DEF files have the hashes of this run, and so do the 11 mutants of
saturation run 1. The drop was not analysed at other bump offsets, and no
other mutant draw was tried for the saturation condition.

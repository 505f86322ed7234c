.. ============================================================================
.. signoff_6_release.rst : release 1.0.1 run from a clean checkout
.. ============================================================================

Sign-off run 6: release 1.0.1 from a clean checkout
===================================================

The release run started from a clean clone of commit 3377111 with an empty
build folder: ``make`` (4 minutes, both levels to GDS, abstracts and
pictures), then ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` (76
minutes: tile 28, cluster 45, target checks 3). The layouts it built are
identical, byte for byte, to those of the working build (tile and cluster
DEF).

``make handoff`` and ``make handoff-check`` ran in the same clone. Their first
run, beside the tile's sign-off, failed the delivered SDC comparison at the
tile's TT corner (1.67 ps, hand-off run 2). The clone was brought to commit
d3a7e42, which changes only ``mk/handoff.mk`` and the hand-off's slack script,
and the second run passed after both sign-off runs had ended. ``make
checks-faults`` then ran there; its first run could not build the skew
check's bad input, because the rebuilt tile's clock tree has other buffer
names, and commit e12684d finds the buffer by its level. The
record below gives the run after that fix.

Results
-------

The whole runs of both levels gave the figures below.

=====================  ==============  ===============
item                   tile            cluster
=====================  ==============  ===============
verdict                SIGNOFF PASS    SIGNOFF OPEN
checks passed          27              27
open                   none            ir (tool item)
setup slack, SS        +20.7 ps        +22.5 ps
hold slack, FF         +4.1 ps         +8.2 ps
shift setup, SS        +6.00 ns        +147.1 ps
power (workload, TT)   152.3 mW        672.4 mW
static drop            0.90%           4.12% (own check 1.36%)
mutants, all           29 of 30        28 of 30
mutants, control       20 of 20        19 of 20
coverage               100% / 100%     100% / 100%
DRC and router         0 / 0           0 / 0
outline                227 x 127.71    478 x 367.42
run time               28 min (-j 6)   45 min (-j 6)
=====================  ==============  ===============

The cluster ended::

   OPEN  ir           0 of 2 items passed, 1135 s
         fail drop/VDD: 3.3269 % (at most 2), 23.3 mV at u_tile0 (35.211, 96.56)
         fail drop/VSS: 4.1153 % (at most 2), 28.8 mV at u_tile0 (44.154, 85.623)
   PASS  mutants      4 of 4 items passed, 1905 s
   PASS  drc          3 of 3 items passed, 2853 s
   SIGNOFF OPEN irc_cluster (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The target checks (``make checks``, run by ``make signoff``) all pass. Their
main figures are listed below.

=====================================  ==========================  ==============
Check                                  Figure                      Limit
=====================================  ==========================  ==============
insertion delay, flat                  534.4 ps (tile 272.8 ps)    650 ps
skew, each tile / cluster              34.1 ps / 70.2 ps           60 / 120 ps
macro clocks ahead of their registers  4.8 to 26.7 ps              0 to 40 ps
SLVT share, tile / top                 3.0% / 7.7%                 28%
utilization, tile placed / final       62.3% / 62.8%               63%
channel between tiles                  10.02 um                    12 um
aspect ratio                           1.301                       1.25 to 1.35
flat timing, func SS / FF              +13.7 / +6.1 ps             0
flat timing, shift SS / FF             +136.5 / +6.1 ps            0
top drop, tile current along its pins  1.21% VDD, 1.36% VSS        2%
scan shift                             36 chains, longest 2,966    all shift
four-state reset, no 256x64            pass                        pass
=====================================  ==========================  ==============

The hand-off checks passed: every view within 1.04 ps of its level, every
port arc of both views within its budget (worst +5.02 ps in the tile and
+15.61 ps in the cluster, views run 1), and every delivered SDC within
0.000 ps of the working constraints (hand-off run 2). ``make checks-faults``, in the clone at commit c2a76ed,
ended ``faults: every check failed on its bad input`` for the twelve target
checks, and the hand-off's three fault cases failed as they must (a shifted
view arc, a view output 200 ps late, a moved reference pin). It took 21
minutes, most of it in the drop fault and the delivered SDC files.

A clean clone of commit c2a76ed, with an empty HOME, passed ``.ci/run`` in
11 minutes 53 seconds (``ci: wall time 713 s``), after the layout runs
above.

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``).

Not run or not judged
---------------------

``lock`` is not applicable in a clone, which has no locked copy beside it;
the working checkout's lock check passes. The antenna check has nothing to
judge on ASAP7. The surviving mutants are those of the plan, section 7.2.
The cluster's shift-mode reset arcs are not judged through its view (views
run 1).

.. ============================================================================
.. signoff_8_release.rst : release 1.1 from an empty build folder
.. ============================================================================

Sign-off run 8: release 1.1
===========================

Purpose
-------

Sign-off run 7 judged the ECO with the bench before its exact ``CYCLES``
checks, and its coverage, mutants and gate-level simulation were not run on
the final bench. Sign-off command 1.6d had also come out, so its drop check
was tried again on the cluster's tool item. Run 8 is ``make signoff
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a new machine, from an empty build
folder rebuilt by ``make`` (4 min 51 s, most stages answered from the tools'
result cache), with inputs equal to those of commit 2e046bf. The tile, the
released cluster and the ECO level ran one after the other, then ``make
checks`` and ``make checks-eco``. ``make handoff handoff-check`` ran beside
the tile's run.

Results
-------

The whole runs gave the figures below. Every figure equals that of sign-off
run 7 (and, for the tile and the released cluster, run 6).

=====================  ==============  ==================  ==================
item                   tile            ``irc_cluster``     ``irc_cluster_eco1``
=====================  ==============  ==================  ==================
verdict                SIGNOFF PASS    SIGNOFF OPEN (ir)   SIGNOFF OPEN (ir)
checks passed          28              28                  29
setup slack, SS        +20.7 ps        +22.5 ps            +19.2 ps
hold slack, FF         +4.1 ps         +8.2 ps             +8.1 ps
power (workload, TT)   152.3 mW        672.4 mW            672.2 mW
coverage               100% / 100%     100% / 100%         99.93% / 99.83%
mutants, all           29 of 30        28 of 30            28 of 30
mutants, control       20 of 20        19 of 20            19 of 20
frozen                 n/a             n/a                 9 of 9, 0 changes
                                                           outside the except
                                                           list
goals                  1 of 1          2 of 2              6 of 6 (512 added,
                                                           226 removed, 0
                                                           moved, 1,230 nets
                                                           rerouted)
DRC and router         0 / 0           0 / 0               0 / 0
=====================  ==============  ==================  ==================

The record check is not applicable in a run with ``--record``, which writes
the figures into ``runs/signoff.csv`` instead of comparing them, so each level
counts one check fewer than in run 7. The ECO level's bench passed 13 of 13
items, and printed 32 FP32 products a cycle at the ports and from two
``CYCLES`` totals.

The drop item reads the same figures in command 1.6d::

   OPEN  ir           0 of 2 items passed, 831 s
         fail drop/VDD: 3.3269 % (at most 2), 23.3 mV at u_tile0 (35.211, 96.56) [open: tool: ...]
         fail drop/VSS: 4.1153 % (at most 2), 28.8 mV at u_tile0 (44.154, 85.623) [open: tool: ...]

A run of only the power and drop checks on the cluster, in a folder without
the tile's run, passed at 1.07% and 1.17%, because it found no tile power to
draw (63.3 mW in all). It does not stand for the item, and the rows stay in
``signoff/pending``.

Target checks and hand-off
--------------------------

``make checks`` and ``make checks-eco`` passed every check with the figures
of run 7. Their main lines are listed below.

=====================================  ================  ================
Check                                  released cluster  ECO level
=====================================  ================  ================
flat timing, func SS / FF              +13.7 / +6.1 ps   +6.3 / +6.1 ps
flat timing, shift SS / FF             +136.5 / +6.1 ps  +125.5 / +6.1 ps
top drop, own check (VSS)              1.362%            1.361%
SLVT share, top                        7.7%              7.7%
scan shift, top and flat               pass              pass
=====================================  ================  ================

``make handoff-check`` passed 6 of 6 view comparisons, 12 of 12 budget
checks (cluster worst +10.84 ps, ``pnl_data[24]`` hold at FF; +29.12 ps at SS
in func mode) and every delivered SDC within 0.000 ps.

Not run
-------

``make checks-faults`` and ``make handoff-check-fault`` were not run again,
since no check script changed after run 6. The drop was not analysed at other
bump offsets.

.. ============================================================================
.. signoff_13_ring.rst : sign-off run 13, release 1.5 (both cluster levels)
.. ============================================================================

Sign-off run 13: both cluster levels with the ring reset fix
============================================================

What was run
------------

On this machine, with the build folder of sign-off run 12 kept in its cache:

* ``make eco eco2`` after the ring reset fix and the layout changes of reset
  run 2 (commits 57a1041 to dfde3c8). ``make irc_cluster-final`` ran the
  released cluster's route step again with the changed script: its DEF is
  unchanged (c2360035).
* ``signoff run signoff/irc_cluster_eco1.toml -j 6 --record`` (whole run,
  17:02 to 18:44), then ``signoff run signoff/irc_cluster_1250_eco2.toml -j
  6 --record`` (whole run, 19:00 to 20:43), one after the other. A first whole
  run of the ECO level, started on the layout before the port buffers of
  reset run 2, was stopped after its electrical check failed
  (``port_buffers``: ``pnl_ready``, ``ring_out_valid``).
* ``make checks-eco`` and ``make checks-grade-eco2`` after the power check of
  each whole run; ``make equiv-irc_cluster_eco1 equiv-irc_cluster_1250
  equiv-irc_cluster_1250_eco2``; ``make reset-ports`` on both levels; ``make
  spare-report``; ``make formal-cycles formal-handshake``.
* Hand-off run 6: ``make handoff handoff-check`` (73 min, beside the ECO
  level's whole run), then ``make handoff-check-fault`` (47 min).

Not run: a whole run of ``irc_tile`` or ``irc_tile_1250``, whose layouts and
inputs are those of sign-off run 11, a whole run of the grade's base
``irc_cluster_1250``, and CI on a clean clone.

Whole runs
----------

Both end in SIGNOFF OPEN with 29 checks passed and only ``ir`` open (a tool
item in ``signoff/pending``); antenna, rebuilt, faults and record are not
applicable, and ``--record`` wrote 22 figures of each level to
``runs/signoff.csv``. Lines from the ECO level's report::

   PASS  frozen       9 of 9 items passed, 396 s
   PASS  crossings    13 of 13 items passed, 457 s
   PASS  bench        16 of 16 items passed, 953 s
   PASS  electrical   13 of 13 items passed, 1022 s
   PASS  slack        42 of 42 items passed, 1030 s
   OPEN  ir           0 of 2 items passed, 2726 s
           fail drop/VDD: 3.327 % (at most 2), 23.3 mV at u_tile0 (35.211, 96.56)
           fail drop/VSS: 4.1154 % (at most 2), 28.8 mV at u_tile0 (44.154, 85.623)
   PASS  mutants      4 of 4 items passed, 3621 s
   PASS  drc          3 of 3 items passed, 6060 s
   SIGNOFF OPEN irc_cluster_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Lines from the fix level's report::

   PASS  frozen       17 of 17 items passed, 544 s
   PASS  slack        42 of 42 items passed, 1267 s
   OPEN  ir           0 of 2 items passed, 2073 s
           fail drop/VDD: 3.4971 % (at most 2), 24.5 mV at u_tile0 (35.211, 96.56)
           fail drop/VSS: 4.3259 % (at most 2), 30.3 mV at u_tile0 (44.154, 85.623)
   PASS  clocks       16 of 16 items passed, 2237 s
   PASS  mutants      4 of 4 items passed, 3739 s
   PASS  drc          3 of 3 items passed, 6070 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN irc_cluster_1250_eco2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The figures of both levels are listed below.

=====================================  ==========================  ==========================
Figure                                 ``irc_cluster_eco1``        ``irc_cluster_1250_eco2``
=====================================  ==========================  ==========================
setup, func, SS / hold, FF             +22.5 / +6.1 ps             +21.6 / +6.1 ps
setup, shift, SS                       +133.8 ps                   +138.4 ps
port register clock, func SS           38.4 ps from the mean       26.0 ps from the mean
power, workload at TT                  672.2 mW                    707.0 mW
coverage, lines / branches             99.93% / 99.83%             99.93% / 99.83%
mutants, all / control                 29 of 30 / 19 of 20         29 of 30 / 19 of 20
cells added / removed / moved          1,046 / 591 / 0             0 / 0 / 0
nets rerouted (goal)                   2,302 (2,500)               66 (66)
frozen items                           9 of 9                      17 of 17
whole run                              101 min 54 s                102 min 18 s
=====================================  ==========================  ==========================

The survivors are mutants 4 (the FMA's leading-zero count) and 91 (the
result queue's last flag), both believed equivalent as before. Mutant 93,
the test bypass of ``u_handshake_reset``, which survived in release 1.4, is
caught by the ``ring`` run now that the handshake reset raises the
acknowledge that the node sees.

Target checks
-------------

``make checks-eco`` and ``make checks-grade-eco2`` pass every check. Their
figures are listed below.

=====================================  ==========================  ==========================
Figure                                 ``irc_cluster_eco1``        ``irc_cluster_1250_eco2``
=====================================  ==========================  ==========================
flat timing, func SS / FF              +13.7 / +6.1 ps             +2.0 / +6.0 ps
flat timing, shift SS / FF             +124.0 / +6.1 ps            +134.5 / +6.0 ps
insertion delay, skew across           534.4 ps, 69.9 ps           524.3 ps, 59.9 ps
skew in a tile                         34.1 ps                     48.5 ps
macro clocks ahead                     4.8 to 26.7 ps              0.2 to 39.7 ps
SLVT share of the top                  8.0%                        8.9%
scan, longest chain / ring chain       2,994 / 142, 36 shift       3,013 / 146, 36 shift
static drop, own check                 1.21% VDD, 1.36% VSS        1.40% VDD, 1.44% VSS
=====================================  ==========================  ==========================

The grade's flat func timing at SS has 2.0 ps in hand, where release 1.4.1
had 17.7 ps. It passes, with little margin left.

Hand-off run 6
--------------

All 24 view comparisons pass (largest mismatch 1.10 ps, ``irc_cluster`` at
SS) and all 24 budgets (least +4.46 ps at ``irc_tile_1250`` SS; the ECO
level +13.67, +24.16 and +31.39 ps at FF, TT and SS; the grade's cluster
+14.11, +20.05 and +30.21 ps). The delivered SDC check passes at every level,
mode and corner (largest 0.0000 ps), and each of the five fault cases fails
as it must.

Not checked
-----------

The static drop item stays open at both levels as a tool item. No clean-clone
CI run was made of this release before it was committed.

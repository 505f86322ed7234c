.. ============================================================================
.. signoff_12_clock.rst : sign-off run 12, release 1.4.1 (grade's cluster)
.. ============================================================================

Sign-off run 12: the fix level on the clock-balanced grade base
===============================================================

What was run
------------

On this machine, with the build folder of sign-off run 11 kept in its cache:

* ``make irc_cluster_1250-final irc_cluster_1250-abstract`` after the grade's
  clock settings (commit ade80b4), and ``make eco2`` after the spare
  mapping's change (commit c1fb802); see clock run 2. ``make
  irc_cluster-final irc_cluster-abstract`` ran the released cluster's steps
  again with the changed scripts: its DEF is unchanged (c2360035).
* ``signoff run signoff/irc_cluster_1250_eco2.toml -j 4 --record`` (whole
  run). Three runs were started. The first, with the pending row of the
  clock miss still in place, reported the clock check's only failure as
  that row ("nothing fails under the pending row"), and was stopped. The
  second was stopped by the system for want of memory after 35 minutes,
  while CI ran beside it. The third ran alone and is the one recorded here.
* ``make checks-grade-eco2`` after the whole run, ``make
  equiv-irc_cluster_1250 equiv-irc_cluster_1250_eco2``, ``make reset-ports
  RESET_PORTS_LEVEL=irc_cluster_1250_eco2``, ``make spare-report``.
* Hand-off run 5: ``make handoff-check``, then ``make handoff-check-fault``.
* CI run 5: ``.ci/run`` on a clean clone of eb70a26 with an empty HOME.

Not run: a whole run of ``irc_cluster_eco1``, ``irc_tile`` or
``irc_tile_1250``, whose layouts and inputs are those of sign-off run 11,
and a whole run of the grade's base ``irc_cluster_1250``.

Whole run of ``irc_cluster_1250_eco2``
--------------------------------------

SIGNOFF OPEN in 127 min 48 s: 29 checks passed, only ``ir`` open (a tool
item in ``signoff/pending``); antenna, rebuilt, faults and record not
applicable (``--record`` wrote 22 figures to ``runs/signoff.csv``). Lines
from its report::

   PASS  frozen       17 of 17 items passed, 332 s
   PASS  slack        42 of 42 items passed, 1046 s
   PASS  clocks       16 of 16 items passed, 1809 s
   OPEN  ir           0 of 2 items passed, 2082 s
           fail drop/VDD: 3.4976 % (at most 2), 24.5 mV at u_tile0 (35.211, 96.56)
           fail drop/VSS: 4.326 % (at most 2), 30.3 mV at u_tile0 (44.154, 85.623)
   PASS  mutants      4 of 4 items passed, 4893 s
   PASS  drc          3 of 3 items passed, 7612 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN irc_cluster_1250_eco2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup, func, SS / hold, func, FF       +26.5 / +7.4 ps
setup, shift, SS                       +109.5 ps
port register clock, func SS ``clk``   11.5 ps from the mean (``u_pnl_in.entry_q[1][210]`` at 467.3, mean 478.9 ps), 0 of 732 over 40 ps
power, workload at TT                  707.3 mW
coverage, lines / branches             99.93% / 99.83%
mutants, all / control                 29 of 30 / 18 of 20 (survivors 4, 91 and 93, as in run 11)
bench / netlist simulation             16 of 16 / 24 of 24 items
goals                                  0 cells added, removed, moved, resized; 60 nets rerouted (at most 64)
placed cells, utilization              52,308, 73.7%
=====================================  ==========================

Target checks
-------------

``make checks-grade-eco2`` (20 min 35 s, after the whole run, reading its
power): all 20 checks pass. Flat timing func SS +17.7 ps, FF +6.1 ps, shift
SS +100.8 ps, FF +6.1 ps; clock check: insertion 539.3 ps, skew across
58.5 ps (100.9 ps in run 11), tile skew 48.5 ps, macros 0.2 to 39.7 ps
ahead of their registers, spare flops 496.1 to 537.8 ps on ``clk``; SLVT
9.7% in the top; top drop 1.412% VDD and 1.379% VSS; scan shift of all 36
chains (longest 3,013), alone and flat; four-state reset; ``formal-cycles``
42 of 42.

Hand-off run 5
--------------

24 of 24 view comparisons pass (largest mismatch 1.18 ps, ``irc_cluster``
at SS; grade cluster 0.83, 0.76 and 0.67 ps at SS, TT and FF), 24 of 24
budgets pass (least +4.46 ps, ``irc_tile_1250`` at SS; grade cluster
+29.31, +16.88 and +9.06 ps), the delivered SDC check passes at every level,
mode and corner (largest difference 0.0000 ps), and every fault case fails
(the SDC fault by 15.67 ps, the shifted arc, the late arc with a -118.22 ps
budget, the func view in shift mode by 621.45 ps, the lowered ``rst_n`` arc
by 17.36 ps).

CI run 5
--------

35 of 35 steps pass in 3,111 s of wall time. It ran beside the second whole
run, which the system stopped for want of memory (a 13.7 GB sign-off
process with the layout steps of CI beside it).


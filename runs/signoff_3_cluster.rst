.. ============================================================================
.. signoff_3_cluster.rst : first whole sign-off run of the cluster
.. ============================================================================

Sign-off run 3: cluster
=======================

The first whole run of the sign-off command on the routed cluster
(``signoff run signoff/irc_cluster.toml -j 8 --record``) ran on the layout of
cluster run 6, built with the tile of sign-off run 2, after that run had
passed. It took 48 minutes at eight jobs and ended in **SIGNOFF OPEN**: 28
checks passed and only ir failed, under its pending row. Its figures were
written to ``runs/signoff.csv``.

Before the run, every cluster row of the pending list was removed but ir,
since each named a layout or a run that had not existed. None of them failed.

Excerpt of the run's log::

   PASS  crossings    8 of 8 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  bench        12 of 12 items passed, 300 s
   PASS  slack        42 of 42 items passed, 597 s
   PASS  gatesim      16 of 16 items passed, 643 s
   PASS  power        4 of 4 items passed, 791 s
   PASS  lvs          7 of 7 items passed, 1017 s
   OPEN  ir           0 of 2 items passed, 1213 s
           fail drop/VDD: 5.4129 % (at most 2), 37.9 mV at u_tile1 (287.898, 88.571)
           fail drop/VSS: 5.4431 % (at most 2), 38.1 mV at u_tile1 (298.526, 76.46)
   PASS  mutants      4 of 4 items passed, 2005 s
   PASS  drc          3 of 3 items passed, 2864 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN irc_cluster (not signed off): 28 passed; open: ir; not
   applicable: frozen, antenna, rebuilt, faults, record

The main figures are listed below.

=================================  ==================
figure                             value
=================================  ==================
setup slack, SS                    +16.7 ps
hold slack, FF                     +6.1 ps
setup slack, shift SS              +147.2 ps
clock latency (mean, SS)           435 ps
clock skew (top registers)         52.0 ps
port skew                          27.4 ps
power (workload, TT)               673.3 mW (tiles 4 x 152.4 mW)
static drop, sign-off model        5.44% (tool item)
static drop, own check             1.41% (make checks-top-ir)
router violations                  0
DRC violations beyond stock        0
cells, all levels                  265,340
die area                           177,568 um2 (496 x 358 um)
lines and branches covered         100% and 100%
mutants caught                     27 of 30, 17 of 20
=================================  ==================

The ir item is the sign-off command's model of a hardened block's current,
which cluster run 6 describes; it stays open as a tool item, and the own
check stands in for it. Power and drop rest on the specification's SRAM
estimates. The mutant check left three survivors in each draw at both
levels; each needs a better test, and until they have one they are open
weaknesses of the testbench.

.. ============================================================================
.. signoff_7_eco.rst : release 1.1, the tile and the ECO level
.. ============================================================================

Sign-off run 7: release 1.1
===========================

The run judged a working build of the ECO's first version, whose layout
inputs equal those of commit 2e046bf. Its tile and released cluster DEF files
are identical, byte for byte, to those of sign-off run 6, and the ECO layout
was made from that cluster by ``make eco`` (ECO run 1). A CI run of that
working copy from a clean checkout with an empty build folder passed in
1,053 s and built an identical ECO DEF. The tile's whole run (28
minutes at ``-j 6``) came first, because the ECO level's levels check reads
it, then the ECO level's (45 minutes, ``--record``, which wrote its rows into
``runs/signoff.csv``).

Results
-------

The whole runs gave the figures below.

=====================  ==============  ==================
item                   tile            ``irc_cluster_eco1``
=====================  ==============  ==================
verdict                SIGNOFF PASS    SIGNOFF OPEN (ir)
checks passed          29              30
failed                 none            ir (tool item)
setup slack, SS        +20.7 ps        +19.2 ps
hold slack, FF         +4.1 ps         +8.1 ps
shift setup, SS        +6.00 ns        +131.9 ps
power (workload, TT)   152.3 mW        672.2 mW
static drop            0.90%           4.12% (own check 1.36%)
mutants, all           29 of 30        28 of 30
mutants, control       20 of 20        19 of 20
coverage               100% / 100%     99.93% / 99.83%
frozen                 n/a             9 of 9, 512 cells added, 226
                                       removed, 0 moved, 1,230 nets
                                       rerouted
goals                  1 of 1          6 of 6
DRC and router         0 / 0           0 / 0
=====================  ==============  ==================

The ECO level ended::

   FAIL  ir           0 of 2 items passed, 878 s
         fail drop/VDD: 3.327 % (at most 2), 23.3 mV at u_tile0 (35.211, 96.56)
         fail drop/VSS: 4.1154 % (at most 2), 28.8 mV at u_tile0 (44.154, 85.623)
   PASS  mutants      4 of 4 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 2708 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL irc_cluster_eco1 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record

The drop is the released cluster's tool item, with the same figures, since
the ECO keeps the grid, the tiles and their power. Its row for the ECO level
(``irc_cluster_eco1:ir`` in ``signoff/pending``) was added while the run was
under way, after the command had read the list, so the run ended FAIL on that
item alone. A run of the ir check alone with the row in place
(``--only ir``) ended with the item open::

   OPEN  ir           0 of 2 items passed, 676 s
         fail drop/VDD: 3.327 % (at most 2), 23.3 mV at u_tile0 (35.211, 96.56) [open: tool: ...]
         fail drop/VSS: 4.1154 % (at most 2), 28.8 mV at u_tile0 (44.154, 85.623) [open: tool: ...]
   SIGNOFF PARTIAL irc_cluster_eco1 (not signed off): 0 passed; open: ir; ...

A second whole run of the ECO level, with the row in place, ended::

   OPEN  ir           0 of 2 items passed, 975 s
   PASS  mutants      4 of 4 items passed, 1880 s
   PASS  drc          3 of 3 items passed, 2702 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN irc_cluster_eco1 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

Both whole runs used the bench before its exact ``CYCLES`` checks, which
the bench patch of release 1.1 holds. With those checks in place, the design and bench checks were run
again alone (``--only design,bench``): 14 of 14 and 13 of 13 passed, every
figure unchanged. Coverage, mutants and gate-level simulation of that final
bench were not run again here. Sign-off run 8 runs them.

Target checks
-------------

``make checks-eco`` runs the released target checks on the ECO's netlist,
DEF and parasitics with the released tiles. All pass. Their main figures are
listed below.

=====================================  ============================  ==============
Check                                  Figure                        Limit
=====================================  ============================  ==============
insertion delay, flat                  534.4 ps                      650 ps
skew, each tile / cluster              34.1 ps / 70.2 ps             60 / 120 ps
skew, ``ring_clk``                     5.2 ps                        120 ps
macro clocks ahead of their registers  4.8 to 26.7 ps                0 to 40 ps
SLVT share, top                        7.7%                          28%
flat timing, func SS / FF              +6.3 / +6.1 ps                0
flat timing, shift SS / FF             +125.5 / +6.1 ps              0
top drop, tile current along its pins  1.21% VDD, 1.36% VSS          2%
scan shift, top alone / flat           4 chains / 36, longest 2,998  all shift
four-state reset, no 256x64            pass                          pass
floorplan, pins, chains                pass (aspect 1.301)           pass
=====================================  ============================  ==============

Hand-off
--------

``make handoff`` took the tile's views from ``irc_tile`` and the cluster's
from ``irc_cluster_eco1``, and the manifest names that level and ``make
eco-final`` or ``make eco-abstract`` for each cluster file. ``make
handoff-check`` passed: 6 of 6 view comparisons (largest difference 1.11 ps,
cluster SS), 12 of 12 budget checks and every delivered SDC within 0.000 ps of
the working constraints. The cluster's worst arcs are listed below beside
those of release 1.0.1, in ps.

==================  ==============================  ==============================
Cluster arc         release 1.0.1 (run 6)           release 1.1 (run 7)
==================  ==============================  ==============================
func, SS            +29.13 (``res_ready`` setup)    +29.12 (``res_ready`` setup)
shift, SS           +53.20 (``scan_in[35]``)        +53.55 (``pnl_data[164]``)
func and shift, TT  +21.93                          +24.12 (``pnl_data[164]``)
func and shift, FF  +15.61 (``pnl_data[24]``)       +10.84 (``pnl_data[24]``)
==================  ==============================  ==============================

The ECO touched no input port's path, so the lower hold margin of
``pnl_data[24]`` at FF comes from the reference register of the port budgets,
which follows the mean clock arrival at the top's registers (468.7 ps at SS
against 468.5 ps) and moved with the 33 new sinks. ``make handoff-check-fault``
and ``make checks-faults`` were not run again: they judge the check scripts,
which the ECO does not change, and passed in sign-off run 6.

Not run
-------

The drop was not analysed at other bump offsets, and the reset check
simulated the patched RTL, not the netlist, as in sign-off run 6.

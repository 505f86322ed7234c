.. ============================================================================
.. signoff_2_tile.rst : second whole sign-off run of the tile, recorded
.. ============================================================================

Sign-off run 2: tile
====================

The second whole run of the sign-off command on the routed tile
(``signoff run signoff/irc_tile.toml -j 8 --record``) ran on a layout rebuilt
by ``make`` from an empty build folder, at the commit that follows the
gate-level fix of sign-off run 1. It took 27 minutes at eight jobs and ended
in **SIGNOFF PASS**. Its figures were written to ``runs/signoff.csv``.

The rebuilt layout gave the same figures as tile run 2 and sign-off run 1
(setup, hold, power and drop agree to the last digit printed), so the flow
repeats at a fixed thread count.

Excerpt of the run's log::

   PASS  equiv        6 of 6 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  crossings    2 of 2 items passed, 481 s
   PASS  slack        36 of 36 items passed, 505 s
   PASS  corners      11 of 11 items passed, 505 s
   PASS  routing      6 of 6 items passed, 1071 s
   PASS  gatesim      16 of 16 items passed, 1354 s
   PASS  drc          3 of 3 items passed, 1429 s
   PASS  power        3 of 3 items passed, 1458 s
   PASS  mutants      3 of 3 items passed, 1586 s
   PASS  ir           2 of 2 items passed, 1607 s
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS irc_tile: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

=================================  ==================
figure                             value
=================================  ==================
setup slack, SS                    +15.7 ps
hold slack, FF                     +5.4 ps
clock latency (mean, SS)           220 ps
clock skew (registers)             29.1 ps
port skew                          22.1 ps
power (workload, TT)               152.4 mW
static IR drop                     0.72% (estimate)
router violations                  0
synthesized cells                  57,533
die area                           29,028 um2 (236 x 123 um)
wire length                        494 mm
=================================  ==================

Power and drop rest on 3 mW per 128x64 macro, the specification's estimate.
Every check of the sign-off command ran; antenna has nothing to judge on this
kit, and levels, goals, faults, frozen and rebuilt have no entries at this
level.

.. ============================================================================
.. cluster_6_mesh.rst : bump feed points and the M8/M9 mesh
.. ============================================================================

Cluster run 6: drop at the bumps
================================

Cause
-----

The cluster's drop analysis had been fed over every M9 strap, which shows
little. With the feed points of the accelerator's bumps (one point a bump, a
40 um grid for each rail, ``make bumps``), the first runs of the sign-off
command's power and ir checks (``--only power,ir``) gave::

   run a, before the tile's own run had finished, so the tiles drew only
   their Liberty figures (63.5 mW in all):
   fail drop/VDD: 2.2367 % (at most 2), 15.7 mV at clkbuf_4_9__f_clk_top_1_out

The drop was a broad hump over the band, highest at the four store macros
(10.2 mW each with the specification's 7 mW), which are fed only from M9
straps of 1.6 um every 20 um for each rail. At 0.4 ohm a square, one such
strap between two bumps 40 um apart is about 5 ohm, so the mesh itself was
the limit, and the tiles' 610 mW had not been counted yet.

Fix
---

M8 and M9 carry only power, so each rail now has a 1.6 um strap every
5.2 um on both layers, at the 1.0 um spacing of wide wires (about 60% of
each layer). Only the grid script changed; the cluster flow reran in three
minutes and routed with no violation, slack unchanged.

Result
------

With the tiles' own power (152.4 mW each, tile sign-off run 2) the total is
673.3 mW. The sign-off command's ir check then read::

   run b:
   fail drop/VDD: 5.4129 % (at most 2), 37.9 mV at u_tile1 (287.898, 88.571)
   fail drop/VSS: 5.4431 % (at most 2), 38.1 mV at u_tile1 (298.526, 76.46)

Its current file shows where: each tile draws its current at the centre of
each of its supply pin shapes. A tile's supply pins are M6 straps across the
whole tile, so each strap's 9 mA enters at one point in its middle, and the
largest currents in the tile's area run along 2.9 um of the 0.288 um M6 pin
between the nearest top via and that point (5.8 mA, about 22 mV there). The
top's own cells in the band read 3 to 8 mV in the same run.

The project's own check (``make checks-top-ir``, ``scripts/checks/top_ir.tcl``)
repeats that analysis with the same instance power, resistances and feed
points, and each tile pin cut into pieces of 5.4 um, the pitch of the tile's
via stacks from M6 down:

=============================  =========  =========
tile pins                      VDD        VSS
=============================  =========  =========
whole (the command's model)    5.409%     5.439%
pieces of 2.7 um               1.217%     1.401%
pieces of 5.4 um (the check)   1.200%     1.409%
=============================  =========  =========

With the pins whole it reproduces the command's figure, and fails, as it
must on that input. The worst points of the spread analysis are a store
macro (VDD, 8.4 mV) and a cell beside the band's clock root (VSS, 9.9 mV).
The tile's own drop, 0.72% from its pins, adds to these figures, which stay
within the 3% limit per rail. The ir item stays pending as a tool item.

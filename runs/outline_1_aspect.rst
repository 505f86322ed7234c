.. ============================================================================
.. outline_1_aspect.rst : tile reshaped for a 1.3:1 cluster, macro clocks
.. ============================================================================

Outline run 1: cluster aspect and macro clocks
==============================================

Cause
-----

The frozen tile of 236 x 123 um gave a cluster of 496 x 358 um, 1.39:1. The
requirements ask for a rectangle of about 1.3:1, and the accelerator places
its 64 clusters in slots of that shape, so the outline was a miss. Making the
band taller would have restored the ratio with area that nothing uses.

The clock check of checks run 2 also reported one b store macro clocked
36.2 ps after the registers that feed it. The check had only reported the
offset. Run with the new macro rule on the same layout (rebuilt from commit
40b7216), it fails::

   macro_clock_late    FAIL   4   0  macros clocked after their registers, latest +36.2 ps (u_store.g_macro[0].u_b.u_macro/clk)
   macro_clock_lead    FAIL  16   0  macros clocked more than 40 ps ahead, earliest -43.6 ps

The top hung each store macro on one BUFx4 beside the leaf buffer nearest to
the macro, but the registers that feed the stores hang on later leaves.

Fix
---

* The tile's shape now follows from the cluster's aspect ratio at the same
  core area (plan, section 5.1): 469 rows, 227 x 127.71 um (28,990 um2, within
  the 29,028 um2 goal), cluster 478 x 367.42 um, 1.301:1. The frame's margins,
  channel and band are shared by both levels' setup scripts.
* Both levels choose each macro's clock buffer from the timing at the clock
  tree stage, for a 20 ps lead ahead of the mean of its registers. In the tile,
  strong buffers two levels above the leaves read 26 to 32 ps earlier once
  routed than the placement estimate gave (a first try put six macros 47 to
  51 ps ahead and the tile's skew at 72.5 ps), so the tile tries only the
  weakest buffer at that level. In the top those moved by 5 to 11 ps, and the
  stronger ones are needed to reach a lead at all.
* The clock check now fails a macro clocked after the mean of its registers
  or more than 40 ps ahead of it, and the floorplan check fails a cluster
  outside 1.25 to 1.35.

Results
-------

The figures below come from the routed layouts (clock and floorplan checks,
and the sign-off command's slack and electrical checks of both levels).

===================================  ==================  ==================
Figure                               before              after
===================================  ==================  ==================
tile outline                         236 x 123 um        227 x 127.71 um
tile area                            29,028 um2          28,990 um2
tile utilization, final              62.8%               62.9%
cluster outline                      496 x 358 um        478 x 367.42 um
cluster aspect                       1.39                1.301
cluster area                         177,568 um2         175,627 um2
insertion, flat                      528.6 ps            519.1 ps
skew in a tile, with macros          56.1 ps             36.8 ps
skew across the cluster              86.4 ps             68.3 ps
macro clock offset, all 84           -43.6 to +36.2 ps   -31.7 to -3.0 ps
tile clock pins from the corner      278 to 285 ps       272 to 276 ps
cluster setup / hold (sign-off)      +16.7 / +6.1 ps     +18.6 / +7.2 ps
router violations, both levels       0                   0
===================================  ==================  ==================

Tile 3's clock pin is 590 um from the corner along the trunk. Against the
plan's 260 ps top share the trunk was 12 to 16 ps long. The share is now
300 ps, which the 650 ps limit allows with the tile's 340 ps (plan, section
4.3).

Not checked here
----------------

The whole sign-off runs, the drop of both levels and the remaining target
checks of the new outline are in the sign-off record of this layout.

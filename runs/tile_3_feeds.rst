.. ============================================================================
.. tile_3_feeds.rst : tile drop fed at the cluster's M7 crossings
.. ============================================================================

Tile run 3: drop at the real feed points
========================================

Cause
-----

The tile's drop check fed each rail over its whole M6 supply pins, although
the cluster delivers the current only where its M7 straps cross those pins,
through one via array at each crossing. The tile's 1% share was therefore
measured with a better supply than the cluster gives it.

``make feeds`` now writes the crossings, in the tile's own coordinates, from
the routed cluster and the tile abstract (``scripts/tile_feed_points.py``),
and the tile's sign-off configuration includes them. The crossings of tiles 1
and 3 lie 0.576 um east of those of tiles 0 and 2; tile 0's are used.

Fed at the crossings of the cluster's M7 straps at their 10.8 um pitch, the
sign-off command's drop check failed on the tile of outline run 1::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.0793 % (at most 1), 7.55 mV at u_bank[3].u_unit.g_macro[0].u_sram.u_macro (8.36, 78.816)
         fail drop/VSS: 1.0509 % (at most 1), 7.36 mV at u_bank[7].u_unit.g_macro[1].u_sram.u_macro (218.6, 78.432)

Every worst node was a macro at the west or east edge. Each macro draws its
3 mW estimate through the M5 straps above it, and at a 10.8 um pitch the
current ran up to 5.4 um along the 0.288 um M6 pin from the nearest crossing.

Fix
---

Two changes were compared with the drop analysis of the project's own top
drop check (``scripts/checks/top_ir.tcl`` at commit 7772b08, since removed),
run on the tile with the sign-off run's instance power and the same feed
points. That analysis read 0.942% where the sign-off command
read 1.079%, so its figures are used only to compare.

=====================================================  ==============  ==============
Grid                                                   VDD (own)       VSS (own)
=====================================================  ==============  ==============
cluster M7 every 10.8 um, tile M5 every 5.4 um         0.942%          0.918%
cluster M7 every 5.4 um, tile M5 every 5.4 um          0.805%          0.816%
cluster M7 every 5.4 um, tile M5 every 2.7 um          0.510%          0.540%
=====================================================  ==============  ==============

The denser tile M5 straps moved the tile's placement and clock tree, and two
bank macros then ended 2.8 ps after their registers, against the macro clock
rule, so that change was taken back. The cluster's M7 straps now stand every
5.4 um, which halves the distance along the M6 pins and doubles the feed
points to 1,008 for each rail. The tile's layout is unchanged by it.

Results
-------

=====================================  ===============  ===============
Feed points                            VDD              VSS
=====================================  ===============  ===============
whole M6 pins (before)                 0.718%           -
M7 crossings, 10.8 um                  1.079%           1.051%
M7 crossings, 5.4 um                   0.897%           0.880%
=====================================  ===============  ===============

All three rows are the sign-off command's drop check on the same tile layout.
The first ran with the configuration of the earlier commit (whole pins) and
reports the worse rail only. The last is sign-off run 5 (6.28 mV and
6.16 mV), against the tile's 1% share; there the own analysis had read 0.805%
and 0.816%.

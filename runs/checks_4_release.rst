.. ============================================================================
.. checks_4_release.rst : target checks of the release layout
.. ============================================================================

Checks run 4: the release layout
================================

``make checks`` ran in the clean clone of sign-off run 5, on its layouts,
after the tile's whole run and the cluster's first whole run (whose power
file the top drop check read). Every check passed::

   CHECK floorplan_irc_tile_3_place PASS 0 0
   CHECK floorplan_irc_tile_6_final PASS 0 0
   CHECK floorplan_irc_cluster_3_place PASS 0 0
   CHECK floorplan_irc_cluster_6_final PASS 0 0
   CHECK channel_width PASS 10.02 12.0
   CHECK clock_irc_tile PASS 0 0
   CHECK clock_irc_cluster PASS 0 0
   CHECK vt_slvt_irc_tile PASS 3.5 28.0
   CHECK vt_slvt_irc_cluster PASS 11.1 28.0
   CHECK no_256x64 PASS 0 0
   CHECK reset_x_tile PASS 0 0
   CHECK reset_x_cluster PASS 0 0
   CHECK scan_shift_irc_tile PASS 0 0
   CHECK scan_shift_irc_cluster PASS 0 0
   CHECK scan_shift_irc_cluster_flat PASS 0 0
   CHECK flat_func_ss PASS 11.7 0
   CHECK flat_func_ff PASS 6.3 0
   CHECK flat_shift_ss PASS 139.1 0
   CHECK flat_shift_ff PASS 6.3 0
   CHECK top_ir PASS 1.348 2.000

The main figures are listed below.

=====================================  ==============  ==============
figure                                 measured        limit
=====================================  ==============  ==============
cluster aspect                         1.301           1.25 to 1.35
insertion, flat                        504.5 ps        650 ps
insertion, tile alone                  262.5 ps        340 ps (plan)
skew in each tile, with macros         36.8 ps         60 ps
skew across the cluster                78.2 ps         120 ps
macro clock offsets, all 84            -36.2 to -3.0   -40 to 0 ps
tile clock pins from the corner        260.0 to 261.4  300 ps (plan)
tile utilization, placed and final     62.3%, 62.9%    63%
channel between tiles                  10.02 um        12 um
SLVT share, tile and top               3.5%, 11.1%     28%
flat slack, func SS and FF             +11.7, +6.3 ps  0
top drop, pins cut at 5.4 um           1.35% (VSS)     2%
=====================================  ==============  ==============

``make checks-faults`` ran on the same layouts in the working build and
caught every check on its bad input, the two new ones among them::

   FAULT aspect_ratio CAUGHT aspect_ratio FAIL 1.355 1.25-1.35 498.00 x 367.42 um
   FAULT macro_clock_late CAUGHT macro_clock_late FAIL 9 0 macros clocked after their registers, latest +175.6 ps

That faults run came before the top drop check was restored. Its own fault
case (the tile pins left whole) was run on its own on these layouts, and the
check failed with the sign-off command's figures, 3.329% (VDD) and 4.118%
(VSS), as it must.

The first attempt at these checks overlapped a second one and a cluster run
that emptied the power folder it read; it was stopped and the checks were run
again alone, as above.

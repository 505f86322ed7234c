.. ============================================================================
.. grade_2_scan_ports.rst : tile scan ports at the east end, tile area
.. ============================================================================

Grade run 2: scan outputs and tile area
=======================================

Cause
-----

Grade run 1 left one failing class: the tiles' scan outputs in func mode,
which leave the cluster at the east edge under the fixed 390 ps budget. The
tile's pin placer had put them near x = 88 um of the port edge, and each
chain ended on the last register of its run of the ordered registers, up to
77 ps from the pin (chain 5 ended in the west macro column). For tiles 0 and
2 the cluster then needed about 390 um of repeated wire to the east edge.

Fix
---

The grade's tile setup (``flow/irc_tile_1250/setup.tcl``) now sets three of
the tile's scan settings, which the released tile leaves at their defaults:

- ``scan_chain_order interleaved``: chain k takes every eighth register of
  the ordered list from the k-th on, so every chain runs the length of the
  tile from west to east and ends among the last registers of the order, at
  the east end. Each link still joins two registers at most eight places
  apart in the serpentine, and the nine clock branches give each chain nine
  links between branches.
- ``scan_out_span {190 222}`` and ``scan_in_span {4 40}``: the scan outputs
  stand at the east end of the port edge and the scan inputs at the west end.
- ``scan_out_buffer BUFx12f_ASAP7_75t_SL`` for the eight output drivers.

In the cluster, the scan outputs of tiles 1 and 3 then lie a few um from the
east edge. The cluster check of the first layout with them (``--only
slack,electrical``) failed::

   fail port_buffers: 11 ports meet logic with no buffer or pad between:
        scan_out[10], scan_out[11], scan_out[13], scan_out[14], scan_out[24] and 6 more

because in the released cluster only the outputs of tiles 0 and 2 get a
buffer chain, and the others had been long enough for repair to buffer
them. The cluster's ``scan_output_chain_tiles`` setting (released ``{0 2}``)
is ``{0 1 2 3}`` in the grade, so every tile scan output reaches its port
through at least one buffer.

Tile area
---------

At 800 ps the finished tile holds 10,886.6 to 10,891.6 um2 of cells and taps,
63.0% utilization as the floorplan check rounds it (63.01 to 63.03%), where
release 1.1 has 62.8%. Five attempts to take it lower were run and are
recorded here:

============================================  =================================================
Attempt                                       Result
============================================  =================================================
setup repair bounded at 62.7% utilization     the stage stopped with an error at the clock
                                              stage, whose tree alone takes the tile to 62.8%
the same at 62.9%                             the stage stopped with an error at the route stage
power recovery on 50% of the paths with       the repair took itself back (no area saved,
slack after the clock stage's setup repair    slack lost); the layout was unchanged
setup repair before routing limited to the    10,886.6 um2, 63.0%; slack better (below)
cells of failing paths
synthesis at the highest effort               4.5 um2 less area after synthesis and 0.7 ps
                                              worse estimated slack; not kept
============================================  =================================================

The utilization bound is an error in this layout tool, not a soft limit, so
it cannot hold the area where a stage starts at it. The repair limited to
failing paths is kept (``setup_repair_failing_only``), because the tile's
sign-off slack rose from +16.1 to +25.7 ps with it. The utilization stands at
the 63% target to the check's precision, 0.01% above it unrounded, and is
listed as such in the plan.

Result
------

The sign-off command's timing and electrical checks (``--only
slack,electrical``) and the flow's finished layouts:

===================================  ===============  ===============
Figure                               Run 1            Run 2
===================================  ===============  ===============
tile setup, SS (sign-off)            +16.1 ps         +25.7 ps
tile hold, FF (sign-off)             +1.9 ps          +4.0 ps
tile utilization, finished           63.03%           63.01%
cluster setup, SS, flow report       -18.9 ps         0.0 (met)
cluster setup, SS (sign-off)         not run          +18.9 ps
cluster hold, FF (sign-off)          not run          +6.6 ps
cluster electrical (sign-off)        passed           passed
cluster scan output class, SS        -7.6 ps          +63.1 ps
===================================  ===============  ===============

The path classes of run 2 at SS, finished layouts, worst first: tile FP32
reduction +19.5 ps, FMA product and alignment +22.9, normalize and round
+26.6, FP64 accumulate loop +28.1, crossbar fan-out +30.9; cluster input
ports +13.4 (``res_ready``), FP64 adder +27.9, result merge +30.5, x
broadcast +49.2, scan outputs +63.1, CYCLES incrementer +87.3.

The target checks run on these layouts at this point (``checks-clock``,
``checks-vt``, ``checks-channel-grade``, floorplan) passed: insertion 555.7
ps flat (tile alone 270.5 ps), skew 48.5 ps in each tile and 73.3 ps across,
macro clocks 0.2 to 39.7 ps ahead of their registers, SLVT 5.0% in the tile
and 8.8% at the top, channels 10.02 um, aspect 1.301.

The released levels were built again with the changed scripts, their own
settings unchanged, and their final DEF files equal those of sign-off run 8
(tile 55ebf2d3, cluster c2360035, ECO level 8bb130da, first 8 hex digits of
SHA-256).

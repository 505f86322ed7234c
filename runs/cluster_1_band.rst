.. ============================================================================
.. cluster_1_band.rst : band height against the spine crossing the macros
.. ============================================================================

Cluster run 1: band height
==========================

Cause
-----

Global routing of the cluster failed at the x store macros with the 92 um
band of the first floorplan. The congestion report put every overflow on
the west edge of the macro column (x about 173 um), at the mouths of the
two free strips above and below the macros::

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
   (172.7, 346.0) um: 1550 nets must cross its edge, and at these settings
   the router counts 1732 tracks across it.
   [ERROR GRT-0116] Global routing finished with congestion.

The tiles block M1 to M6 and M7 runs north-south, so every east-west net
of the top runs in the band. The store macros are 84 um tall and block M1
to M4, which leaves M6 over them and 8 um of M2, M4 and M6 beside them.
Vertical cuts through the placed netlist show how many nets must cross at
each x (tile pins, ports and top cells, counted from their bounding boxes):

=========  =====  =====  =====  =====  =====  =====  =====  =====
x (um)     20     100    140    172    222    260    300    420
nets       309    485    1248   1522   1619   866    1131   178
=========  =====  =====  =====  =====  =====  =====  =====  =====

Fix
---

The band is 104 um tall, so 10 um of M2, M4 and M6 stay free above and
below the macros. Across the macro column, M6 over the macros gives about
13.5 tracks per um after the supply straps (1,134 tracks), and the free
strips 56.5 tracks per um.

=========  ===========  ======================  ====================
band       free height  tracks across column    use at 1,620 nets
=========  ===========  ======================  ====================
92 um      8 um         1,586                   97 %
104 um     20 um        2,264                   72 %
=========  ===========  ======================  ====================

The router's routability check on the placed design, before and after:

===============================  ===========  ===========
figure                           92 um band   104 um band
===============================  ===========  ===========
check_routability                0 (fails)    1 (passes)
crowded places in its report     1,032        0
placed WNS at SS                 -38.1 ps     -41.5 ps
===============================  ===========  ===========

The placed WNS of both runs comes from the scan outputs of tiles 0 and 2,
which run 2 treats.

Not checked
-----------

Both runs used the 210 x 123 um tile. The tile has since grown to
236 x 123 um, which makes the cluster 496 x 358 um (1.39:1). Keeping
1.3:1 with that tile would need a band of about 127 um, which routing does
not need. Global and detailed routing of the 104 um band are recorded in
the routing run.

.. ============================================================================
.. grade_1_paths.rst : both levels at 800 ps with the released settings
.. ============================================================================

Grade run 1: paths at 800 ps
============================

Run
---

Both levels were synthesized at 800 ps from the released RTL (the tile) and
the ECO's patched RTL (the cluster), with the released synthesis script, and
laid out on the released floorplans with the released flow settings to the
finished layout. The grade's own setup files then held only the check that the
tile outline is the released 227 x 127.71 um. The worst setup endpoint of each
path class was read at SS with ``make path-classes-LEVEL-STAGE``
(``scripts/path_classes.tcl`` and ``scripts/path_classes.py``), at placement
with ideal clocks and placement estimates, and in the finished layout with
propagated clocks and extracted parasitics. The run was repeated later into a
build folder of its own with the same inputs, and gave the same stage summaries.

Synthesis at 800 ps against the released synthesis at 869.5 ps:

=========  ======================  ===================  ==============================
Level      Cells (released)        Area um2, macros in  Worst slack, ideal clocks (ps)
=========  ======================  ===================  ==============================
tile       58,016 (57,553)         16,044.5 (16,009.6)  -24.8 (-19.8 at 869.5 ps)
top        35,757 (35,414)         n/a                  -25.6
=========  ======================  ===================  ==============================

Path classes
------------

The tables give each class's worst slack at 800 ps and the period at which it
would just meet (800 ps less the slack).

Tile:

====================================  ===============  ===============  ==========
Class                                 Placed (ps)      Finished (ps)    Meets at
====================================  ===============  ===============  ==========
FMA product and alignment             +32.1            +10.3            789.7
FP32 reduction                        +39.6            +12.0            788.0
FMA normalize and round               +38.2            +21.3            778.7
crossbar fan-out                      +38.1            +32.9            767.1
FP64 accumulate loop                  +55.2            +46.6            753.4
tile output ports                     +88.8            +64.5            735.5
tile input ports                      +54.9            +106.9           693.1
bank write and address                +106.0           +125.2           674.8
bank read and depth mux               +256.2           +262.9           537.1
====================================  ===============  ===============  ==========

Cluster (tile arcs from the grade tile's views of this run):

====================================  ===============  ===============  ==========
Class                                 Placed (ps)      Finished (ps)    Meets at
====================================  ===============  ===============  ==========
cluster output ports                  -13.9            -7.6             807.6
cluster input ports                   +34.4            +0.7             799.3
FP64 adder (update)                   +21.6            +4.4             795.6
x broadcast across the band           +54.1            +19.5            780.5
result merge and queue                +45.2            +33.3            766.7
max-norm reduction                    +63.8            +40.1            759.9
CYCLES incrementer                    +124.0           +61.9            738.1
tile ports from the top               +73.8            +62.3            737.7
tile ports into the top               +83.6            +84.3            715.7
====================================  ===============  ===============  ==========

Every class but one meets 800 ps in synthesis' structure with placement and
the released repair. The failing class is the cluster's scan outputs in func
mode, where the tiles' chains leave the cluster under the 390 ps output
budget. The finished cluster's own report (three corners in one session)
read::

   Startpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[5] (output port clocked by clk)
      259.8  259.8   clock network delay (propagated)
      424.1  683.9 v u_tile0/scan_out[5] (irc_tile)
      ...  four BUFx12f_ASAP7_75t_SL along the band ...
             845.6   data arrival time
      418.7 1218.7   clock network delay (propagated)
     -390.0  826.7   output external delay
              -18.9   slack (VIOLATED)

and ``scan_out[4]`` (-10.9 ps) and ``scan_out[21]`` (-14.7 ps), all from the
west tiles 0 and 2. The class script reads -7.6 ps on the same layout at SS
alone.

Diagnosis
---------

Two parts of the path do not scale with the clock. The tile's scan outputs
were placed by the pin placer near x = 88 um of the port edge, and each chain
ended wherever its run of the ordered registers ended: for chain 5 a bank read
register of the west macro column, 77 ps before the tile pin. In the cluster
the pins of tiles 0 and 2 then lie about 390 um from the east edge, 160 ps of
repeated wire. The budget is fixed at 390 ps outside, so the path lost the
full 69.5 ps of the period change.

The tile at 800 ps reached 63.0% utilization in the finished layout (10,891.6
um2 of cells and taps with 7,223.0 um2 of macros over 28,740.2 um2, 63.03%),
against 62.8% in release 1.1. Its sign-off timing (``--only slack,electrical``)
passed at +16.1 ps setup and +1.9 ps hold at FF, the hold on a residual macro's
write data input. The cluster's passed every electrical item.

Next
----

The scan outputs are moved at their cause (grade run 2): each tile chain runs
west to east and ends at the east end of the port edge, where the outputs
stand. The tile's area is taken up there too.

Not checked in this run: power, drop, DRC and the function checks, which the
whole sign-off runs cover.

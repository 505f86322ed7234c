.. ============================================================================
.. cluster_4_route.rst : routed and finished cluster
.. ============================================================================

Cluster run 4: routing and final views
======================================

Cause
-----

With the 104 um band the cluster routed globally without overflow, but the
first detailed route left 53 faults, all within 0.08 um of the west edge
between y = 162 and 190 um, where the panel stream pins sit::

   Violations left: 20 Short on M6, 12 Lef58EolKeepOut on M6,
   10 Lef58EolKeepOut on M5, 5 Metal Spacing on M6, ...
     13 at ( 0.00 167.87 ) - ( 0.08 168.44 ): pins or wires hemmed in
        by obstructions or supply wires

The faults paired pnl_data pins with VDD and VSS and with each other. Pins
placed on M6 at the die edge met the ends of the M6 supply straps, which run
to the edge every 5.4 um.

Fix
---

Side pins are placed on M4 alone, which carries no supply strap, and the 468
side pins fit its tracks along the band with two tracks between pins. The
next detailed route ended with no fault, and so did every run after it.

The final run below uses the tile view of 236 x 123 um and every change of
runs 1 to 3 and 5. Slack is read by the flow on extracted parasitics, setup
at SS and hold at FF, with the func constraints.

=========================  ===========================  ==================
figure                     first detailed route         final
=========================  ===========================  ==================
router faults              53                           0
setup WNS (SS)             not extracted                +7.4 ps
hold WNS (FF)              not extracted                met
cells (taps included)      63,805                       62,558
utilization (core 496 x    72.9 %                       72.9 %
358 um)
wire length                694,015 um                   692,205 um
=========================  ===========================  ==================

The final views are 6_final.def, 6_final.v, 6_final.spef and 6_final.gds.
The GDS holds the four tiles, R0 at (7.968, 3.984) and (253.968, 3.984) um
and MX at (7.968, 353.976) and (253.968, 353.976) um. The threshold mix of
the top is 25.9 % LVT, 64.8 % RVT and 9.4 % SLVT.

Failed or not checked
---------------------

Repair added about 2,070 hold buffers in the top over the clock, routing and
final steps (1,372, 689 and 11), against the 1,000 that the estimates
allowed, and 8,091 buffers at global routing. The SRAM macros have no
layout in the kit, so the GDS carries them as empty cells. The shift mode is
not timed by the flow.

.. ============================================================================
.. spares_1_base.rst : spare cell groups in the grade's rebuilt base
.. ============================================================================

Spare run 1: spare cells in the grade's cluster
===============================================

1. Cause
--------

Release 1.3 rebuilds the grade's cluster ``irc_cluster_1250`` with spare cells
in its top band, as the base of a metal-only fix (cluster plan, section 10).
The groups are placed after the first global placement and before the chains
are stitched, by ``flow/irc_cluster/spares.tcl`` with the settings in
``flow/irc_cluster_1250/setup.tcl``. The grid has a 20 um pitch, with 5 rows
and 24 columns centred on the band (y 131.7 to 235.7 um on the
478 x 367.42 um die). It keeps 8 um from the band edges and die sides and
2 um around each of the four store macros (16.72 x 84 um each, together
x 189.55 to 288.40 um).

The first version dropped every grid point that fell on a macro's keep-out,
which left 90 groups (1,260 cells). The spare report of that layout found
1,328 of the top's 9,075 registers farther than 15 um from the nearest
group. The farthest lay 70.8 um away (``u_bcast.g_convert[0].u_cvt.out[16]``),
the 95th percentile was 66.5 um and the median 8.8 um. The far registers lie
around and between the store macros (x 180 to 260 um), where the six grid
columns over the macros had lost all their groups. After the flow's repair
that layout read +34.5 ps setup and +8.1 ps hold in the flow report.

2. Fix
------

A point that falls on a keep-out now moves to the nearest clear place
within half a pitch, first along its row and then along its column. The
channels between the macros and the strips above and below them then get
groups. A point that lands within half a pitch of a group already placed is
dropped. The stage prints::

   Spares: 117 groups on a 20.0 um grid of 5 rows and 24 columns, 27 moved off the macros
   Spares: ring node at (127.0, 148.8), groups 5 6 7 30 on ring_clk
   Spares: 117 groups, 1638 cells

Of the 30 points over the macros, 27 moved and 3 were dropped. In the three
middle rows the two columns over the wide channel between the second and
third macro both move into it and come within half a pitch of each other.
In the top and bottom rows these two columns move into the strips instead.

The spare report of the kept layout (``make spare-report``,
``scripts/spare_report.py``) reads::

   Spare groups
     groups                  117
     cells                   1638
     pitch                   20 um
   Reach from the top's 9075 registers
     largest distance        14.2 um (u_bcast.g_convert[2].u_cvt.out[28]$_DFF_P_)
     95th percentile         11.8 um
     median                  7.5 um
     beyond 15 um            0

3. Groups, clocks and chains
----------------------------

Every group holds the same 14 LVT cells, 117 of each kind in the report:
``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2xp5``, ``NOR2xp33``,
``OR2x2``, ``XOR2xp5``, ``AO21x1``, ``OA21x2``, ``NAND4xp25``, ``NOR4xp25``,
the scan flop ``SDFHx1`` and ``TIELOx1``. The gates' inputs and the flop's D
pin are tied to the group's tie cell, and the gate outputs are left open.
Gates, tie cells and tie nets are dont_touch, so repair leaves the 117 tie
nets with their 27 loads each (26 gate inputs and the flop's D pin).

The spare flops are left free. Each takes the ungated core clock from the
``clk`` port net, except in the four groups nearest the centroid of the ring
node's registers (groups 5, 6, 7 and 30), whose flops take ``ring_clk``. The
base reached its clock tree with every spare flop among the sinks, and the
clock stage reports ``Clock: 4 tile pins and 7827 top sinks on clk``. At that
stage the worst path ran from ``spare_g093_flop`` to ``scan_out[34]``
at -59.6 ps. Repair closed it, and the finished base's output port class
reads +43.3 ps.

The chains after stitching are listed below, from the spare report.

==========  ============  ======  =====================
Chain       Clock         Flops   Spare flops
==========  ============  ======  =====================
32          ``clk``       3,015   36
33          ``clk``       3,015   23
34          ``clk``       3,013   54
35          ``ring_clk``  145     4
==========  ============  ======  =====================

4. Results
----------

The figures of the grade's cluster before and after are listed below. The
release 1.2 column is grade run 2, and the slack rows are the flow's own
report.

===========================================  ================  ===============  ===============
Figure                                       Release 1.2       First version    Kept
===========================================  ================  ===============  ===============
spare groups                                 0                 90               117
spare cells                                  0                 1,260            1,638
top registers beyond 15 um of a group        n/a               1,328            0
largest distance to a group                  n/a               70.8 um          14.2 um
95th percentile, median                      n/a               66.5, 8.8 um     11.8, 7.5 um
setup, hold after route                      +17.4, +1.35 ps   not read         +22.6, +6.8 ps
setup, hold after the final repair round     met               +34.5, +8.1 ps   +22.6, +6.8 ps
top cells, finished, taps included           61,552            not read         63,716
``CYCLES`` incrementer class, SS, finished   +87.3 ps          not read         +88.0 ps
===========================================  ================  ===============  ===============

The 1,638 spare cells are 2.66% of the top's 61,552 finished cells of
release 1.2. The plan's estimate was about 100 groups and 1,400 cells (2%).
The 27 groups in the macro strips and channels are the ones that bring the
reach within 15 um. In the kept layout the final repair round left the setup
and hold figures where the route had put them.

The worst ``CYCLES`` path of the rebuilt base runs from ``cycles[2]`` to
``cycles[31]`` at +88.0 ps over 96 endpoints (``make
path-classes-irc_cluster_1250-6_final``), against +87.3 ps in grade run 2.

5. Other levels and equivalence
-------------------------------

The released cluster's place stage ran again with the changed placement
script and wrote the same database. Its later stages did not run, because
the content hash of the stage database did not change. The final DEF files
keep the SHA-256 prefixes of sign-off runs 8 and 9: ``irc_cluster``
c2360035, ``irc_cluster_eco1`` 8bb130da, ``irc_tile`` 55ebf2d3 and
``irc_tile_1250`` 49cf2c85.

The base's final netlist with the spares was proved equivalent to its RTL
in 10 s (``make equiv-irc_cluster_1250``). The sign-off command's equiv
group passed on the base, 6 of 6 items.

6. Not run
----------

Sign-off run 10 judged the base later, from an empty build folder with the
final DEF of this run. It ends in SIGNOFF OPEN on the drop tool item alone,
with +30.5 ps of setup at SS, +7.4 ps of hold at FF and 706.9 mW, and
``make checks-grade`` passes on it with 534.7 ps of insertion, 92.9 ps of
skew across the cluster, every macro clocked 0.2 to 39.7 ps ahead of its
registers and all 36 chains shifting (sign-off run 10).

The chain lengths above are traced from the netlist by the spare report and
were not shifted in this run. The first version's layout was not kept, and its
figures come from its own flow report and spare report.

.. ============================================================================
.. release_notes.rst : changes, build and figures of each release
.. ============================================================================

============================
Rayong-IRC release notes
============================

Rayong-IRC is an FP64 iterative-refinement cluster on ASAP7, delivered as a
hardened tile placed four times and a hardened cluster around it. Each
release is named by the commit whose layouts its sign-off run built, and its
figures come from that run unless another run is named. The levels of the
releases are listed below. Release 1.3.1 changes no layout: it is named by
the commit whose build its hand-off run made. Release 1.4 remakes
``irc_cluster_eco1``, ``irc_cluster_1250`` and ``irc_cluster_1250_eco2``
with the reset handshake fix. Release 1.4.1 builds the grade's base again
with its clock balanced and makes the fix on it again; the other levels are
those of release 1.4. Release 1.5 remakes ``irc_cluster_eco1``,
``irc_cluster_1250`` and ``irc_cluster_1250_eco2`` with the ring reset fix.

==========================  =========  ========  ======================================
Level                       Release    Clock     Content
==========================  =========  ========  ======================================
``irc_tile``                1.0        1.15 GHz  tile, unchanged since release 1.0.1
``irc_cluster``             1.0        1.15 GHz  cluster of release 1.0.1, base of the
                                                 release 1.1 ECO
``irc_cluster_eco1``        1.1        1.15 GHz  ECO with ``CYCLES``, ``ID`` revision 2
``irc_tile_1250``           1.2        1.25 GHz  the grade's tile
``irc_cluster_1250``        1.2        1.25 GHz  the grade's cluster, rebuilt with spare
                                                 cells in release 1.3, again in 1.4,
                                                 1.4.1 and 1.5
``irc_cluster_1250_eco2``   1.3        1.25 GHz  metal-only fix, ``ID`` revision 3
==========================  =========  ========  ======================================

1. Release 1.5
==============

1.1 Change
----------

Release 1.5 mends the ring reset's side of the reset handshake in both
delivered cluster levels (interface specification, section 6; design review,
H5 to H8). The ring reset had cleared the core side's acknowledge while the
request that the core had taken was still seen high, so the core took it
again at every ``clk`` edge until the synchronized request fell, and an
``OP`` write of a LOAD of one or two beats that ended in that time started a
second LOAD, which took the beats of the host's next operation. The ring
reset now sets the acknowledge, which falls only once the core, out of that
reset, sees the request low. The acknowledge that the node sees is also
raised by the handshake reset from the moment it asserts, so a ``clk`` slower
than ``ring_clk`` cannot let the node take a stale acknowledge for a new
request, and after its own reset the node raises no request until it has
seen the acknowledge high and then low. The rules hold at any clock ratio
with ``test_mode`` low. The tiles, the register maps and ``ID`` are
unchanged. The release is named by commit dfde3c8, whose layouts sign-off
run 13 judged.

The fault and its checks are listed below (reset run 2).

==========================================  ==========================  ====================
Check                                       Before the fix              With it
==========================================  ==========================  ====================
bench ``reset_edge``, 128 ring reset        FAIL at both clocks, 26     PASS at both clocks
pulses over ``OP`` writes of short LOADs    loads taken twice
``make formal-cycles``, ``once`` and        fail at steps 1 and 6       50 of 50 right
``accept`` with the handshake reset free
``make formal-handshake``, two free         fails at step 17            8 of 8 right
clocks, synchronizers settling late
==========================================  ==========================  ====================

1.2 Build
---------

The fix is in the patches of ``eco/reset_handshake/``. ``irc_cluster_eco1``
is made again as the ECO on the routed cluster of release 1.0.1 with both
changes: 1,046 cells added, 591 removed, none moved, 1,412 nets rerouted,
within the goals. Each gated output port now gets a buffer of its own at the
port, because the patch removes the released port buffer with the port's old
cone. The grade's base ``irc_cluster_1250`` is built again from the fixed
sources, for the fix: its repair keeps 160 ps in hand on the paths from busy
into the count registers, and it routes the 210 nets that the fix rewires on
M2 to M4. The fix takes 22 spares of 9 groups and wires 66 nets on M1 to M4,
so seven masks change, as in release 1.4.1. The released ``irc_cluster`` and
the tiles keep their files and DEF files (c2360035, 55ebf2d3, 49cf2c85).

1.3 Figures
-----------

The figures of both products are listed below, from sign-off run 13 and its
target checks unless another run is named.

=====================================  ==========================  ==========================
Figure                                 ``irc_cluster_eco1``        ``irc_cluster_1250_eco2``
=====================================  ==========================  ==========================
sign-off verdict                       OPEN, drop tool item only   OPEN, drop tool item only
setup, func, SS / hold, FF             +22.5 / +6.1 ps             +21.6 / +6.1 ps
flat timing, func SS / FF              +13.7 / +6.1 ps             +2.0 / +6.0 ps
flat timing, shift SS / FF             +124.0 / +6.1 ps            +134.5 / +6.0 ps
insertion delay and skew, ``clk``      534.4 ps, 69.9 ps           524.3 ps, 59.9 ps
power, workload at TT                  672.2 mW                    707.0 mW
static drop, own check                 1.21% VDD, 1.36% VSS        1.40% VDD, 1.44% VSS
coverage, lines / branches             99.93% / 99.83%             99.93% / 99.83%
mutants, all / control                 29 of 30 / 19 of 20         29 of 30 / 19 of 20
longest scan chain / ring chain        2,994 / 142                 3,013 / 146
reset pin to gated ports, SS           437.3, 467.4, 652.7 ps      434.5, 486.5, 721.5 ps
hand-off views, largest mismatch       1.10 ps                     0.86 ps
port budgets, least margin             +13.67 ps (FF)              +14.11 ps (FF)
=====================================  ==========================  ==========================

1.4 Status
----------

Neither cluster is signed off. The whole runs of ``irc_cluster_eco1`` and
``irc_cluster_1250_eco2`` (sign-off run 13) end in SIGNOFF OPEN with 29
checks passed and only the drop tool item open, which reads as in earlier
releases (3.33% and 4.12% at 1.15 GHz, 3.50% and 4.33% at 1.25 GHz; the own
check passes). ``make checks-eco`` and ``make checks-grade-eco2`` pass every
check; the grade's flat func timing at SS keeps only 2.0 ps in hand (17.7 ps
in release 1.4.1). The mutant of the handshake reset's test bypass, which
survived in release 1.4, is caught now, and the survivors are the two of
earlier releases. The hand-off passes every comparison, budget and SDC check,
and every fault case fails as it must (hand-off run 6). The tiles keep the
results of sign-off run 11.

2. Release 1.4.1
================

2.1 Change
----------

Release 1.4.1 delivers the grade's cluster from a base built again with its
clock balanced, and the metal-only fix made again on it. The RTL, the
register maps, ``ID``, the constraints, the tiles and ``irc_cluster_eco1``
are those of release 1.4, and so are the released ``irc_cluster`` and the
tiles' DEF files (c2360035, 55ebf2d3, 49cf2c85). The release is named by
commit c1fb802, whose layouts sign-off run 12 judged.

The base of release 1.4 clocked the update adders' 1,218 gated registers
about 44 ps before the other top registers, so two scan chain ends among
them failed the sign-off command's port register clock rule (44.1 ps
against 40 ps), and it clocked the top as a whole about 23 ps before the
tiles, so one input path missed the flat timing by 2.8 ps (clock run 2). The
grade's flow now puts a delay line at the clock gate's clock pin until its
registers meet the other top registers' mean (two BUFx4), and steps the
tap's delay line by the gain at the registers rather than at the tap's input
(two BUFx12f, where one was taken). Both are the grade's own settings; the
released cluster's steps are unchanged.

The spare mapping of the fix takes up to eight count taps on Q in two NAND4s,
because the new base routes five count bits' QN nets above M4. The fix
takes 18 spares of 7 groups and wires 60 nets on M1 to M4; no changed net
runs above M4, so seven masks change, as in release 1.3.

2.2 Figures
-----------

The figures of the grade's cluster are listed below beside release 1.4, from
sign-off runs 12 and 11 and their target checks unless another run is
named.

=====================================  ==========================  ==========================
Figure                                 Release 1.4 (run 11)        Release 1.4.1 (run 12)
=====================================  ==========================  ==========================
sign-off verdict                       FAIL on port clock skew;    OPEN, drop tool item only
                                       drop open
setup, func, SS / hold, FF             +11.9 / +7.4 ps             +26.5 / +7.4 ps
port register farthest from the mean   44.1 ps (limit 40 ps)       11.5 ps
flat timing, func SS / FF              -2.8 / +6.1 ps              +17.7 / +6.1 ps
flat timing, shift SS / FF             +111.4 / +6.1 ps            +100.8 / +6.1 ps
insertion delay and skew, ``clk``      537.7 ps, 100.9 ps          539.3 ps, 58.5 ps
power, workload at TT                  707.3 mW                    707.3 mW
static drop, own check                 1.46% VDD, 1.37% VSS        1.41% VDD, 1.38% VSS
spares used, nets rerouted             19 in 8 groups, 62          18 in 7 groups, 60
masks changed                          11 (M1 to M6, V1 to V5)     7 (M1 to M4, V1 to V3)
hand-off views, largest mismatch       1.25 ps (20 of 24 run)      1.18 ps, 24 of 24
                                                                   (hand-off run 5)
=====================================  ==========================  ==========================

2.3 Status
----------

The whole run of ``irc_cluster_1250_eco2`` (sign-off run 12, 128 min)
ends in SIGNOFF OPEN: 29 checks pass and only the drop tool item stays open
(3.50% VDD, 4.33% VSS in the sign-off model; the own check reads 1.41% and
1.38%). Every one of the 732 port registers lies within 11.5 ps of the mean
clock at SS, the frozen check passes 17 of 17 items and the goals 7 of 7.
``make checks-grade-eco2`` passes all 20 checks. The hand-off passes every
comparison, budget and SDC check, and every fault case fails as it must
(hand-off run 5). ``irc_cluster_eco1`` and the tiles keep the results of
sign-off run 11; the ECO level's coverage, mutant and netlist simulation
figures there were made with the ``reset_edge`` offsets before they were
fitted to the grade's period, and only its bench ran again with the
committed offsets. The mutant survivors are those of release 1.4.

3. Release 1.4
==============

3.1 Change
----------

Release 1.4 carries the reset handshake fix in both delivered cluster levels
(interface specification, section 6; design review, section 5). A core reset
no longer resets the core side of the ring handshake. Its acknowledge takes
the ring side's synchronized reset through a third synchronizer
(``u_handshake_reset``), the core decides each access once as it takes it,
with ERR and no effect while it is in reset, and the response registers are
written only as a request is taken. The node waits for every acknowledge,
and ``core_ready`` only feeds ``RING_STATUS[1]``. ``pnl_ready``,
``res_valid`` and ``ring_out_valid`` are gated with their synchronized
resets, so they fall as the pin falls. The rules hold at any clock ratio.
The tiles, the register maps and ``ID`` are unchanged. The release is named
by commit dda51df, whose layouts sign-off run 11 judged.

The faults that it mends are listed below, with the bench runs that show
them before the fix and pass after it (reset run 1).

========================================  ===============  =====================
Fault                                     Bench run        Before the fix
========================================  ===============  =====================
a write near a short core reset ends      ``pulse_write``  53 errors
with ERR and still takes effect
the response is rewritten while the       ``pulse_read``   10 errors; the
ring side may be copying it                                assertion fires
the port handshakes are high at the       ``reset_edge``   35 errors
first edge after their reset pin falls
========================================  ===============  =====================

3.2 Build
---------

The fix is a set of patches in ``eco/reset_handshake/`` (RTL, bench and
model), applied after the release 1.1 patches. ``irc_cluster_eco1`` is made
again as the ECO on the routed cluster of release 1.0.1 with both changes:
1,000 cells added, 589 removed, none moved, 1,396 nets rerouted, within the
goals of the cluster plan, section 8.3. The patch tool now removes registers
and closes their scan chains over them, and patches changed output ports. The
grade's base ``irc_cluster_1250`` builds from the same sources and was built
again, and ``irc_cluster_1250_eco2`` is the metal-only fix on it, with 19
spares of 8 groups and 62 nets wired on M1 to M4. The ECO level has
constraints of its own, whose shift mode false-paths the three reset to port
pairs, as the grade's shift constraints do. The released ``irc_cluster`` and
the tiles keep their files, and their DEF files equal sign-off runs 8 and 10
(c2360035, 55ebf2d3, 49cf2c85).

3.3 Figures
-----------

The figures of both products are listed below, from sign-off run 11 and its
target checks unless another run is named.

=====================================  ==========================  ==========================
Figure                                 ``irc_cluster_eco1``        ``irc_cluster_1250_eco2``
=====================================  ==========================  ==========================
sign-off verdict                       OPEN, drop tool item only   FAIL on port clock skew; drop open
setup, func, SS / hold, FF             +22.5 / +6.8 ps             +11.9 / +7.4 ps
flat timing, func SS / FF              +13.7 / +6.1 ps             -2.8 (open) / +6.1 ps
flat timing, shift SS / FF             +137.7 / +6.1 ps            +111.4 / +6.1 ps
skew across, ``clk``                   70.2 ps                     100.9 ps
power, workload at TT                  672.2 mW                    707.3 mW
static drop, own check                 1.21% VDD, 1.36% VSS        1.46% VDD, 1.37% VSS
coverage, lines / branches             99.93% / 99.83%             99.93% / 99.83%
mutants, all / control                 29 of 30 / 18 of 20         29 of 30 / 18 of 20
longest scan chain / ring chain        2,994 / 141                 3,013 / 145
reset pin to gated ports, SS           412.1, 489.5, 759.3 ps      419.5, 479.3, 680.3 ps
=====================================  ==========================  ==========================

3.4 Status
----------

Neither cluster is signed off. The whole run of ``irc_cluster_eco1`` ends in
SIGNOFF OPEN on the drop tool item, which reads as in earlier releases. That
of ``irc_cluster_1250_eco2`` ends in SIGNOFF FAIL: besides the drop, two port
registers of the rebuilt base (``u_update.g_adder[0].u_add.c3_total[48]`` at
411 ps) are clocked 44.1 ps before the mean of 455.1 ps against the 40 ps
allowed at 800 ps. Only a new base can move them, and release 1.4.1 builds
one (section 2). The grade's flat timing
at SS misses by 2.8 ps from ``pnl_valid`` to ``u_pnl_in.entry_q[0][0]`` on
the rebuilt base, where the flat mean arrival that the input budget counts
from lies 81 ps after the capture register's clock; the level timing of the
sign-off command passes. Release 1.4.1 mends both. The
skew across the grade's cluster reads 100.9 ps within its 120 ps limit. A new
mutant survives in the ECO level's draw, the test bypass of
``u_handshake_reset``, which is believed equivalent: the bench never sets
``test_mode``, and with the handshake reset held off ``ack`` still falls with
the request after the ring side's reset. The hand-off delivered every view, and after the view check was fixed for the new reset arcs every comparison and budget that was run again passes (hand-off run 4, recorded in sign-off run 11); the grade cluster at TT and FF, the delivered SDC check and the fault cases were not run again.

4. Release 1.3.1
================

4.1 Change
----------

Release 1.3.1 delivers the layouts of release 1.3 unchanged with a hand-off
whose own checks pass. It changes no RTL, constraint, flow script or
layout: every level's ``6_final.def`` is identical to sign-off run 10's,
and so is every delivered view, netlist, LEF, SPEF and SDC file. It is named
by commit 20e9329, whose clean build hand-off run 3 made.

* The hand-off's view check compared the fix's shift views with the wrong
  end of the ``rst_n`` bound. The shift mode bounds ``rst_n`` with
  ``set_max_delay -ignore_clock_latency``, whose slack leaves out each end's
  capture clock, and the check kept the ends of least slack. The end of the
  largest setup arc is tile 3's ``rst_n`` pin, which is clocked at the
  tile's pin about 175 ps before the top registers. The check now ranks the
  ends of such a bound by their setup arc as well, and the views, which
  were right, pass: 24 of 24 comparisons (views run 3). A fifth fault case,
  a shift view with that arc lowered to the top register's value, must fail
  and does.
* The grade's clock check names the earliest and latest sink and reports,
  beside the skew over every sink, the skew over functional sinks and the
  clock arrival range of the spare flops (clock run 1).
* ``make handoff-trace`` lists every end of one input port in both the
  view's and the check's timing.

4.2 Traced figures
------------------

Three figures that the spares moved in release 1.3 were traced on the
layouts of sign-off run 10. None shows a fault in the layouts, so they
stay.

=====================  ============  ============  ==========================================
Figure                 Release 1.2   Release 1.3   Cause
=====================  ============  ============  ==========================================
``rst_n`` fall setup   181.38 ps     248.09 ps     ``rst_n`` reaches tile 3 151 ps later
arc, shift, SS                                     through nine buffers along the top band
                                                   (six before), and the top's clock came
                                                   forward (views run 3)
skew across, ``clk``   73.3 ps       92.9 ps       the delay line ahead of the top's tap took
                                                   one buffer instead of three, so the top's
                                                   mean arrival sits 24 ps ahead of the tiles';
                                                   no spare flop at either end (clock run 1)
flat shift setup, SS   +146.2 ps     +96.5 ps      the same ``rst_n`` path to tile 3's reset
                                                   register; not a scan path, not the spare
                                                   stitching (shift run 3)
=====================  ============  ============  ==========================================

4.3 Status
----------

Release 1.3.1 is not signed off, for the reason given for release 1.3
(section 5.6): both cluster levels end in SIGNOFF OPEN on the drop tool
item. That item was run again at every cluster level (``--only ir``) and
reads as before, 3.50% (VDD) and 4.33% (VSS) inside tile 0 at 1.25 GHz and
3.33% and 4.12% at 1.15 GHz, so its rows stay. The released tile's whole
sign-off run, made first for those runs, ends in SIGNOFF PASS with the
figures of sign-off run 8 (hand-off run 3). The hand-off passes ``make handoff-check`` (24 of 24 comparisons, 24
of 24 budgets, delivered SDC within 0.000 ps) and ``make
handoff-check-fault`` (five fault cases caught), and the grade's target
checks pass on the base and the fix (hand-off run 3). The skew across the
grade's cluster stands as an open item within its limit (integration notes,
section 13).

5. Release 1.3
==============

5.1 Change
----------

Release 1.3 brings the grade's cluster to revision 3 of the register map.
``CYCLES`` stops at 0xFFFFFFFF and holds there until the next accepted
``OP`` write or core reset, and ``ID`` reads 0x49524303 (interface
specification, sections 5.2 and 5.3). The grade's cluster
``irc_cluster_1250`` is rebuilt with spare cells in its top band, and the
metal-only fix ``irc_cluster_1250_eco2`` wires spares of that base on M1 to
M4 (cluster plan, section 10). The 1.15 GHz product (``irc_cluster_eco1``)
keeps revision 2, and the grade's tile ``irc_tile_1250`` is not changed.
The release is named by commit b5288e3, whose layouts sign-off run 10
built. It is not signed off, because both cluster levels end in SIGNOFF
OPEN on the drop tool item (section 5.6).

5.2 Build
---------

The fix's RTL is a patch applied after the release 1.1 patches, and the
test cases are generated again by the patched model (``make
eco2-sources``). ``make`` builds the rebuilt base with the grade, and ``make
eco2`` builds the fix on the routed base with its GDS, views and pictures.
The fix stage maps the change onto the base's spares by rules over its
netlist and DEF, wires the spares, routes the changed nets in a session that
holds every other net, puts their routing into the edited layout and checks
and times the result (16 s, fix run 1). ``make handoff`` delivers the
grade's cluster from the fix level, in ``build/handoff/irc_cluster_1250/``
with the file names of release 1.2.

The released cluster's place stage ran again with the changed placement
script and wrote the same database, so its later stages did not run. The
final DEF files of ``irc_cluster``, ``irc_cluster_eco1``, ``irc_tile`` and
``irc_tile_1250`` equal those of sign-off runs 8 and 9 (spare run 1).

Sign-off run 10 judged the grade's tile, the base and the fix on a clean
clone of commit b5288e3 with an empty build folder. Its ``make`` built every
level in 657 s, with the DEF files of release 1.1 and of the grade's tile
identical to sign-off runs 8 and 9, and those of the base and the fix
identical to the build of fix run 1.

5.3 Spare cells
---------------

The base holds 117 spare groups of 14 LVT cells on a 20 um grid over the
band, 90 on grid points and 27 moved off the store macros into the channels
between them and the strips above and below them. Together they are 1,638
cells, 2.66% of the top's 61,552 finished cells in release 1.2. Every top
register lies within 14.2 um of a group, where the 90 grid groups alone had
left 1,328 registers beyond 15 um and the farthest at 70.8 um (spare run 1).

Only the spare gates, tie cells and tie nets are dont_touch. The spare flops
are left free, on the ungated ``clk`` in 113 groups and on ``ring_clk`` in
the four nearest the ring node. The base reached its clock tree with every
spare flop among the sinks, and the flops are stitched into the top chains,
which now hold 3,015 flops at most and 145 in the ring chain. The rebuilt
base's ``CYCLES`` class reads +88.0 ps at SS against +87.3 ps in grade run 2,
and its netlist was proved equivalent to its RTL in 10 s. The tile gets no
spare cells, because its outline is at the 63% utilization target, so a fix
inside a tile takes the all-layer route of release 1.1.

The spare groups are highlighted on the rebuilt base below.

.. figure:: images/irc_cluster_1250_spares.png
   :width: 480

   ``irc_cluster_1250`` with its 117 spare groups highlighted (spare run 1)

5.4 Fix level
-------------

The fix takes 21 spares in 8 groups. Seven NOR4 gates read 28 count bits on
their QN pins, and a NAND4 reads bits 5, 12 and 17, whose QN nets are wired
on M5, with bit 13 at the existing inverters on QN. A three-level detect
ends in two AO21 cells that give the counter's seven enable pins busy_n OR
all ones, and an OR2 puts the ``ID`` read select into bit 0. The 64 changed
nets were routed on M2 to M4 with every other net held (1,203 um of new
wire, 1,230 vias, no violation). The fix's size is bounded by the goals
listed below (cluster plan, section 10.7).

=================  =====  ==============================  ==========================
Figure             Bound  Fix run 1, DEF comparison       Sign-off run 10
=================  =====  ==============================  ==========================
``cells_added``    0      0                               0
``cells_removed``  0      0                               0
``cells_moved``    0      0                               0
``cells_resized``  0      0                               0
``nets_rerouted``  64     64                              64
=================  =====  ==============================  ==========================

The final DEF files of the base and the fix differ only in 64 nets, whose
wiring differs on M1, V1, M2, V2, M3, V3 and M4, seven masks. V4 and every
layer above it, the cells, their places and the fill are unchanged. The
sign-off command's frozen check confirms this with 0 changes in each of its
17 items, which are the ports, pins, pin order, outline, placement, base
layers, clock tree and every layer from V4 to M9 (sign-off run 10).

The detect adds to the carry chain, because the gated enable enters at the
chain's entry. The first mapping missed by 434.7 ps, with weak four-input
gates driving long wires, and the kept one drives every term out of its
group through a BUFx4 or INVx4 and meets with +16.8 ps (fix run 1).

The area of the fix is shown below, with the 21 spares it takes and the 64
nets it routes highlighted.

.. figure:: images/irc_cluster_1250_eco2.png
   :width: 480

   ``irc_cluster_1250_eco2`` around the fix, its spares and rerouted nets
   highlighted (fix run 1)

5.5 Figures
-----------

The figures of release 1.3 are listed below beside release 1.2. The
sign-off figures come from sign-off run 10, in which the base reads the same
slack, power and drop as the fix.

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 26 14

   * - Target
     - Limit
     - Release 1.2 (``irc_cluster_1250``)
     - Release 1.3 (``irc_cluster_1250_eco2``)
     - Source
   * - Setup, func, SS / hold, func, FF
     - 0
     - +18.9 / +6.6 ps
     - +30.5 / +7.4 ps
     - sign-off runs 9 and 10
   * - ``CYCLES`` incrementer class, SS
     - 0
     - +87.3 ps
     - +16.8 ps (base +88.0 ps)
     - grade run 2, spare run 1, fix run 1
   * - Hold of the count endpoints, FF
     - 0
     - n/a
     - +44.1 ps (base +36.8 ps)
     - fix run 1
   * - ``ID`` bit 0, setup SS / hold FF
     - 0
     - n/a
     - +512.0 / +49.7 ps
     - fix run 1
   * - Insertion delay / skew
     - 650 ps / 120 ps
     - 555.7 / 73.3 ps
     - 534.7 / 92.7 ps (base 534.7 / 92.9 ps)
     - target checks of runs 9 and 10
   * - Port budgets through the cluster's view
     - every arc
     - +8.98 ps (``pnl_data[232]`` hold, FF)
     - +10.19 ps (``pnl_data[243]`` hold, FF), shift views 26.67 ps off the
       level on ``rst_n`` (open)
     - hand-off checks of runs 9 and 10
   * - Static drop, own check / sign-off model
     - 2% per rail at the top
     - 1.40% / 1.46%, 3.50% / 4.33% (open)
     - 1.50% / 1.57%, 3.50% / 4.33% (open)
     - sign-off runs 9 and 10
   * - Power (workload, TT)
     - (estimate)
     - 706.4 mW
     - 706.9 mW
     - sign-off runs 9 and 10
   * - Scan
     - full scan, 36 chains
     - all 36 shift
     - all 36 shift, longest top chain 3,015, ring chain 145
     - spare run 1, target checks of run 10
   * - Spare cells
     - every top register within about 15 um of a group
     - none
     - 117 groups, 1,638 cells, 14.2 um at most, 109 groups free
     - spare run 1, fix run 1
   * - Equivalence
     - proved
     - netlist against RTL
     - fix netlist against the patched RTL, 9 s
     - ``make equiv-irc_cluster_1250_eco2``
   * - Saturation of ``CYCLES``
     - stops at 0xFFFFFFFF
     - n/a (revision 2 wraps)
     - PASS on the patched RTL, its synthesized netlist and the fix netlist
     - ``make checks-saturation``

The directed saturation run loads the counter with presets near the limit,
because no simulation counts 2^32 cycles. Its 11 mutants of the hold, detect
and ``ID`` are all caught and the hold branch is covered (saturation run 1),
and formal run 2 proves the stop at all ones from any count on the patched
RTL. The sign-off command's mutant draw for the fix holds no mutant of the
new condition, and its coverage counts the new ``if`` both ways without
saturation, so the saturating hold is reached only by the directed run. CI's
gate of the fix (``make ci-eco2-gate``) passes with the placement legal, no
open net and no router DRC violation.

5.6 Status
----------

Release 1.3 is not signed off. In sign-off run 10 the grade's tile ends in
SIGNOFF PASS, and the base and the fix end in SIGNOFF OPEN with every other
check passed. Their open check is the static drop, the tool item of
releases 1.1 and 1.2, which the command reads at 3.50% (VDD) and 4.33%
(VSS) inside tile 0 at both levels. The own drop check reads 1.50% and
1.57% on the fix's layout, within the top's 2% share. The grade's target
checks pass on the base and on the fix (``make checks-grade``, ``make
checks-grade-eco2``).

The hand-off delivers the grade's cluster from the fix and meets every port
budget through its views, but its view check fails. The shift views of the
fix give the ``rst_n`` setup arcs 26.67 ps (SS), 20.06 ps (TT) and 15.31 ps
(FF) longer than the level, against 5 ps allowed, while every other arc
agrees within 0.79 ps. The hand-off's fault cases, run alone after that
failure, caught all four faults (sign-off run 10). The open items are listed in the integration
notes, section 13.

6. Release 1.2
==============

6.1 Change
----------

Release 1.2 (commit cffef20, sign-off run 9) adds a 1.25 GHz speed grade for
the accelerator's faster bin. It is a second implementation of release 1.1's
function with the core clock at 800 ps, as the levels ``irc_tile_1250`` and
``irc_cluster_1250`` (cluster plan, section 9). The grade keeps the RTL,
model and bench, the outlines, the tile places and the cluster's pins, pin
order and bumps, so it drops into the same site. The release also delivers
timing views of each mode for every delivered level. The levels of release
1.1 are unchanged.

6.2 Build
---------

The grade is built from the released RTL, model and bench and the ECO's
patches, with the released flow scripts and each grade level's own settings
(``flow/irc_tile_1250/setup.tcl``, ``flow/irc_cluster_1250/setup.tcl``).
``make`` builds the grade with the released levels. ``make signoff`` runs
the grade's whole sign-off after the released levels' and then its target
checks (``make checks-grade``). These cover the floorplan, channels,
insertion, skew, macro clocks, SLVT share, the withdrawn macro, the
four-state reset, scan shift through all 36 chains, flat timing in both
modes, the top's drop and the ``CYCLES`` proof. ``make handoff`` delivers the
grade's views in ``build/handoff/irc_tile_1250/`` and
``build/handoff/irc_cluster_1250/``, named as in release 1.1 (section 7.4),
and the manifest names each file's build level and grade.

Sign-off run 9 judged the grade's levels on a clean clone of commit 6682879
with an empty build folder. The same build rebuilt the layouts of release 1.1
with DEF files identical to those of sign-off run 8. Commit cffef20 changed
only the hand-off manifest script, and it is the first commit whose hand-off
and hand-off checks pass on these layouts.

``irc_tile_1250`` ends in SIGNOFF PASS. ``irc_cluster_1250`` ends in SIGNOFF
OPEN with every check passed but the static drop, the tool item of release
1.1 at the grade's power (section 7.5).

6.3 Timing
----------

Each path class of the grade against 800 ps is listed in the cluster plan
(section 9.2), from grade runs 1 and 2. Every class met 800 ps by
implementation. The tiles' scan outputs, whose func budget does not scale
with the clock, were moved to the east end of each tile's port edge.

The placed layouts of the grade are shown below.

.. figure:: images/irc_cluster_1250.png
   :width: 480

   ``irc_cluster_1250`` as placed

.. figure:: images/irc_tile_1250.png
   :width: 480

   ``irc_tile_1250`` as placed

6.4 Power
---------

At 1.25 GHz the tile draws 160.0 mW in the sign-off command's workload
(152.3 mW at 1.15 GHz), of which 130.5 mW are its macros (70.5 mW from their
own views and 60 mW configured). On the specification's SRAM figures alone
it draws 160.0 - 130.5 + 20 x 3 = 89.5 mW. The cluster draws 706.4 mW in
sign-off and 410.4 mW on the specification's figures (sign-off run 9, cluster
plan, section 9.6).

6.5 Closed items
----------------

The optimistic reset arcs through the cluster's view in shift mode, an open
item of release 1.1, are closed. Shift mode now has views of its own, and the
hand-off checks and fault run pass on them (views run 2).

The ``CYCLES`` high bits, also open in release 1.1, are closed by a formal
proof of the counter's rule from any count on the patched RTL, bits 17 to 31
and the wrap included (formal run 1, ``make formal-cycles``). The proof fails
as it must on a counter with its carry cut at bit 20 and on seven other
faults. It covers the register file's counter and its read, not the ring's
response path, and takes the busy signal as given.

7. Release 1.1
==============

7.1 Change
----------

Release 1.1 (commit 2e046bf, sign-off run 8) adds the read-only ``CYCLES``
register at 0x18, which gives the length of every operation in core cycles,
and reads ``ID`` as revision 2 (0x49524302). The change is an ECO on the
routed cluster of release 1.0.1, as the level ``irc_cluster_eco1`` (cluster
plan, section 8). The tile is unchanged.

7.2 Build
---------

The release contains the frozen RTL, its testbenches and reference model, the
constraints of both modes, the layout flow of both levels, the ECO's patches
and stage, the sign-off configurations and the documents. It keeps the
released RTL, testbenches, model, test cases and layout scripts, so ``make``
still rebuilds the routed cluster of release 1.0.1. The ECO's changes are the
patches in ``eco/irc_cluster_eco1/``, which ``make eco-sources`` applies to a
copy under ``build/``, and the ECO stage (``flow/irc_cluster_eco1/``), which
``make eco`` runs on the released routed cluster.

``make`` builds both released layouts and ``make eco`` the ECO layout on the
routed cluster. ``make handoff`` gathers the views that the accelerator's
top-level team takes under ``build/handoff/``, the tile's from ``irc_tile``
and the cluster's from ``irc_cluster_eco1``. ``make signoff`` runs the whole
sign-off of the tile, the released cluster and the ECO level and the target
checks of both cluster layouts (``make checks``, ``make checks-eco``).

Sign-off run 8 judged a build from an empty build folder whose inputs equal
those of commit 2e046bf, and the CI run of that commit from a clean checkout
built identical DEF files. Later commits change only documents and run
records. The tile ends in SIGNOFF PASS, and the released cluster and the ECO
level end in SIGNOFF OPEN on the static drop alone (section 7.5).

The ECO's cells are highlighted on the finished cluster below. All of them
lie in the band west of the stores, beside the register file.

.. figure:: images/irc_cluster_eco1.png
   :width: 480

   ``irc_cluster_eco1`` with the ECO's cells highlighted

7.3 Figures
-----------

The ECO level changes the cluster's figures as listed below. The tile keeps
its release 1.0.1 figures (section 8.2).

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 26 14

   * - Target
     - Limit
     - Released cluster (1.0.1)
     - ECO level (1.1)
     - Source
   * - Setup, func, SS / hold, func, FF
     - 0
     - +22.5 / +8.2 ps
     - +19.2 / +8.1 ps (new worst path: the ``CYCLES`` incrementer)
     - sign-off runs 6 and 8
   * - Setup, shift, SS / hold, shift, FF
     - 0
     - +147.1 / +8.2 ps
     - +131.9 / +8.1 ps
     - sign-off runs 6 and 8
   * - Flat timing, func SS / FF, shift SS / FF
     - 0
     - +13.7 / +6.1, +136.5 / +6.1 ps
     - +6.3 / +6.1, +125.5 / +6.1 ps
     - target checks of runs 6 and 8
   * - Port budgets through the cluster's view
     - every arc
     - +15.61 ps (``pnl_data[24]`` hold, FF)
     - +10.84 ps (``pnl_data[24]`` hold, FF)
     - hand-off checks of runs 6 and 8
   * - Insertion delay / skew
     - 650 ps / 120 ps
     - 534.4 / 70.2 ps
     - 534.4 / 70.2 ps
     - target checks
   * - Macro clocks ahead
     - 0 to 40 ps
     - 4.8 to 26.7 ps
     - 4.8 to 26.7 ps
     - target checks
   * - SLVT share, top
     - 28%
     - 7.7%
     - 7.7%
     - target checks
   * - Static drop, own check / sign-off model
     - 2% per rail at the top
     - 1.21% / 1.36% (VDD / VSS), 3.33% / 4.12% (open)
     - 1.21% / 1.36% (VDD / VSS), 3.33% / 4.12% (open)
     - sign-off runs 6 and 8 and their checks
   * - Power (workload)
     - (estimate)
     - 672.4 mW
     - 672.2 mW over the longer workload of the ECO's bench
     - sign-off runs 6 and 8
   * - FP32 throughput
     - 32 products a cycle
     - 32.000
     - 32.000 at the ports and 32.000 from two ``CYCLES`` totals
     - bench ``+test=workload``
   * - Scan
     - full scan, 36 chains
     - longest 2,966, ring chain 140
     - longest 2,998, ring chain 141, all 36 shift
     - target checks
   * - Coverage / mutants
     - 90%, 85% and 70%
     - 100% / 100%, 28/30, 19/20
     - 99.93% / 99.83%, 28/30, 19/20
     - sign-off runs 6 and 8
   * - ECO size
     - goals in the cluster plan, section 8.3
     - n/a
     - 512 cells added, 226 removed, 0 moved, 1,230 nets rerouted
     - sign-off run 8
   * - Equivalence
     - proved
     - netlist against RTL
     - ECO netlist against the patched RTL, 10 s
     - ``make equiv-irc_cluster_eco1``

7.4 Hand-off views
------------------

The delivered views of each level are listed below.

=====================================================  ======================================
View                                                   File under ``build/handoff/LEVEL/``
=====================================================  ======================================
Layout, the cluster's with the four tile layouts       ``LEVEL.gds``
merged in
Abstract                                               ``LEVEL.lef``
Timing model of func mode, SS, TT and FF               ``LEVEL_{ss,tt,ff}.lib``
Timing model of shift mode, SS, TT and FF              ``LEVEL_shift_{ss,tt,ff}.lib``
Final netlist                                          ``LEVEL.v``
Parasitics, SS, TT and FF                              ``LEVEL_{ss,tt,ff}.spef``
Constraints, func and shift at SS, TT and FF           ``LEVEL_{func,shift}_{ss,tt,ff}.sdc``
=====================================================  ======================================

``build/handoff/MANIFEST.tsv`` lists every file with the build level it comes
from, its mode and corner, the target that made it and its SHA-256. The SRAM
macros have no layout in the kit and stay abstracts in both GDS files. The kit
has one RC model, so the three SPEF files of a level are one extraction. Each
delivered SDC is the working constraints with the reference register of every
port budget written out for its corner, so any timer that reads Tcl reads it
alone.

``make handoff-check`` runs three checks. Each Liberty view must agree with
its own level's port timing in the view's mode within 5 ps (worst 1.11 ps,
the release 1.1 cluster at SS in both modes, and 1.04 ps in release 1.0.1).
Every port arc of each view must meet its budget as the level above sees it
in that mode, without clock reconvergence credit or driving cell, at SS, TT
and FF. Each delivered SDC must give the working constraints' port slacks
within 1 ps (largest difference 0.000 ps). ``make handoff-check-fault`` shows
each check failing on a bad input: a shifted arc, a late output, the
cluster's func view in the shift check and a moved reference pin.

At SS the cluster's shift view gives ``rst_n`` a setup margin of +141.36 ps,
as the level does, where its func view gives +767.80 ps (views run 2). The
integration notes give the pins, the clock contract, the budgets, resets,
scan, power and the register map.

7.5 Static drop
---------------

The static drop at the cluster stands in ``signoff/pending`` as a tool item
for the released cluster, the ECO level and the grade. The sign-off command
takes each tile's current from the tile's supply pin shapes as whole block
pins and reads 3.33% (VDD) and 4.12% (VSS) inside tile 0 at 1.15 GHz, and
3.50% and 4.33% at 1.25 GHz (command 1.6d, sign-off runs 8 and 9).

The project's own check stands in for it (``make
checks-top-ir-irc_cluster_eco1``, ``make checks-top-ir-grade``). It runs the
same analysis with each tile's current drawn along its M6 pins, where the via
arrays under the cluster's M7 straps take it. It reads 1.21% and 1.36% at
1.15 GHz and 1.40% and 1.46% at 1.25 GHz against the top's 2% share, and
with the pins left whole it gives the command's figures.

8. Release 1.0.1
================

8.1 Change
----------

Release 1.0.1 (commit e12684d, sign-off run 6) delivers SDC files that stand
alone and meets every port budget through both timing views. The ring
chain's scan enable is timed in shift mode. The layouts were rebuilt for the
tile's scan output drivers, input hold at every corner and the scan enable
slew.

The release keeps the RTL, testbenches, model and test cases of release 1.0.
Its layouts were built from commit 3377111 in sign-off run 6. Commits d3a7e42
and e12684d changed only the hand-off's make rules and slack script and one
fault script, so e12684d builds the same layouts and is the first commit
whose hand-off checks and fault run pass on them. The documents and run
records of later commits describe these layouts.

8.2 Figures
-----------

The targets of the specification and the measured results of release 1.0.1
are listed below. Release 1.1 keeps the tile figures.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Core clock, SS with 5% OCV
     - 1.15 GHz (869.5 ps)
     - tile setup +20.7 ps, hold +4.1 ps (FF); cluster setup +22.5 ps, hold
       +8.2 ps; flat +13.7 ps, +6.1 ps
     - sign-off run 6
   * - Ring clock
     - 250 MHz
     - met
     - sign-off run 6
   * - Scan shift
     - 100 MHz, 3.0 ns port budgets
     - tile setup +6.00 ns, hold +4.1 ps; cluster +147.1 ps, +8.2 ps;
       ``scan_en`` timed to every chain, ring chain included
     - sign-off run 6, shift run 2
   * - Port budgets through the timing views
     - every arc, SS, TT and FF, both modes, each through its own view
     - worst +5.02 ps (tile, ``scan_in[5]`` hold at SS), +15.61 ps (cluster,
       ``pnl_data[24]`` hold at FF)
     - sign-off run 6 views, views runs 1 and 2
   * - FP32 throughput
     - 32 products a cycle
     - 32.000
     - bench ``+test=workload``
   * - FP64 throughput
     - 8 FMAs a cycle
     - 8.000 issued while every tile holds a panel (2.000 a tile, 1.971 over
       a 24-panel pass); 3.895 sustained over 1,024 rows by 128 columns,
       against the 4 that the stream allows when each panel is used once
     - tile bench ``tile_rate``, bench ``+test=resid``
   * - Operand latency
     - at most 4 cycles
     - 4, asserted in the RTL
     - ``a_operand_latency``
   * - Crossbar
     - 1 cycle register to register
     - 1
     - RTL
   * - Insertion delay
     - 650 ps
     - 534.4 ps flat, clock pin to every flop and macro (tile alone
       272.8 ps)
     - sign-off run 6 checks
   * - Skew
     - 60 ps in a tile, 120 ps across
     - 34.1 ps in each tile with macro pins, 70.2 ps across the cluster
     - sign-off run 6 checks
   * - Macro clocks
     - early end of the window (cluster plan)
     - every one of the 84 macros 4.8 to 26.7 ps ahead of its registers
       (limit 0 to 40 ps)
     - sign-off run 6 checks
   * - SLVT share
     - at most 28%
     - tile 3.0%, top 7.7%
     - sign-off run 6 checks
   * - Tile utilization
     - 63%
     - 62.3% placed, 62.8% final (227 x 127.71 um)
     - sign-off run 6 checks
   * - Channels between tiles
     - at most 12 um
     - 10.0 um
     - sign-off run 6 checks
   * - Cluster shape
     - about 1.3:1
     - 1.301 (478 x 367.42 um)
     - sign-off run 6 checks
   * - Layers
     - tiles M1-M6, top M1-M7, M8/M9 power
     - met
     - sign-off run 6
   * - Static IR drop
     - 3% per rail (1% tile, 2% top)
     - tile 0.90% fed at the M7 crossings; top 1.36% with the tile current
       along its pins, 4.12% in the sign-off model (open)
     - sign-off run 6 and its checks
   * - Power
     - (estimate)
     - 672.4 mW in the workload, tiles 152.3 mW each; 400.8 mW on the
       specification's SRAM figures alone (section 8.3)
     - sign-off run 6
   * - Macros
     - 84, no 256x64
     - 84 (80 x 128x64, 4 x 256x128), no 256x64
     - sign-off run 6 checks
   * - Scan
     - full scan, 36 chains
     - every chain shifts (tile 8, top 4, flat 36)
     - sign-off run 6 checks
   * - Cells
     - about 340,000 as placed
     - 335,528 in the finished layout (322,580 placed, 265,546 synthesized)
     - sign-off run 6 (cluster plan, section 1.2)
   * - Testbench coverage
     - 90% lines and branches
     - 100% and 100% at both levels
     - sign-off run 6
   * - Mutants
     - 85% of all, 70% of control
     - tile 29/30, 20/20; cluster 28/30, 19/20
     - sign-off run 6

8.3 Power
---------

The sign-off command's power and drop figures are conservative. Its power
analysis adds the configuration's macro figure (the specification's 3 mW per
128x64 and 7 mW per 256x128) to each macro's own Liberty power in the
workload, so a 128x64 macro counts about 6.2 mW and a 256x128 about 10.2 mW.
The SRAMs then draw 539.6 mW of the cluster's 672.4 mW. On the
specification's figures alone a tile draws 152.3 - 124.7 + 20 x 3 = 87.6 mW,
and the cluster 672.4 - 4 x 152.3 - 40.9 + 4 x 87.6 + 4 x 7 = 400.8 mW
(sign-off run 6, cluster plan, section 6).

9. Release 1.0
==============

Release 1.0 (commit 7772b08, sign-off run 5) is the first release. Both
levels are built at full size. The tile is signed off, and the cluster is
open on the drop tool item.

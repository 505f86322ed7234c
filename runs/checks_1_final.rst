.. ============================================================================
.. checks_1_final.rst : project target checks on the final layouts
.. ============================================================================

Checks run 1: targets on the final layouts
==========================================

1. Design under check
---------------------

The checks were run on the routed tile (236 x 123 um) and the routed
cluster (496 x 358 um, four tiles), from the final DEF, netlist and SPEF of
each level and the tile abstract that the cluster was built with. They cover
the targets that the sign-off command does not measure. Every check prints a
``CHECK`` line, and ``make checks`` runs them all and fails if any line is
not a pass. The last run took 8 minutes and ended with ``checks: PASS``.
Nothing in the design, the constraints or the limits was changed.

2. Results
----------

The table below lists every target with its limit and the figure measured by
``make checks``. Clock figures are late arrivals at SS with the
constraints' 5% derates and the routed parasitics. The cluster figures come
from the cluster netlist with the tile netlist linked into each of the four
instances and the tile SPEF read by instance path.

===================================  ===========  ===============  ==================================
target                               limit        measured         command
===================================  ===========  ===============  ==================================
tile utilization, placed / final     63 %         62.3 / 62.8 %    make checks-floorplan-irc_tile-*
tile floorplan and scan structure    no fault     pass, 8 chains   make checks-floorplan-irc_tile-*
cluster floorplan and scan           no fault     pass, 4 + 32     make checks-floorplan-irc_cluster-*
channel between tiles of a row       12 um        10.00 um         make checks-channel
tile insertion delay                 650 ps       261.7 ps         make checks-clock-irc_tile
tile insertion, plan budget          340 ps       261.7 ps         make checks-clock-irc_tile
tile skew, flops and macros          60 ps        56.1 ps          make checks-clock-irc_tile
cluster insertion to tile sinks      650 ps       507.4 ps         make checks-clock-irc_cluster
cluster skew, clk                    120 ps       77.6 ps          make checks-clock-irc_cluster
skew inside each tile, flat          60 ps        56.1 ps          make checks-clock-irc_cluster
cluster skew, ring_clk               120 ps       4.2 ps           make checks-clock-irc_cluster
SLVT share, tile                     28 %         2.5 %            make checks-vt-irc_tile
SLVT share, cluster top              28 %         9.4 %            make checks-vt-irc_cluster
fakeram_256x64 left                  none         none             make checks-no-256x64
unknown control outputs after reset  0            0 and 0          make checks-reset-x
scan shift, tile chains              0 errors     0 of 512 bits    make checks-scan-irc_tile
scan shift, cluster top chains       0 errors     0 of 256 bits    make checks-scan-irc_cluster
scan shift, all 36 cluster chains    0 errors     0 of 2,304 bits  make checks-scan-flat
setup at SS, func                    0 ps slack   +10.7 ps         make checks-flat
hold at FF, func                     0 ps slack   +6.5 ps          make checks-flat
setup at SS, shift                   0 ps slack   +137.2 ps        make checks-flat
hold at FF, shift                    0 ps slack   +6.5 ps          make checks-flat
===================================  ===========  ===============  ==================================

The floorplan check found the placed and routed tile with 20 macros in R0 and
MY, every signal pin on M5 at the north edge, wires up to M6, and 8 chains of
1,783 to 1,785 flops with no scan flop left out. The cluster has its 4 tiles
and 4 store macros in place, every port on its side, wires up to M7, 4 top
chains of 140 to 2,966 flops and 32 links from its scan ports to the tile
pins. Both channels are 10.00 um wide.

The figures below are reported by the clock check without a limit. The tile
pin figure is the arrival at the first buffer on the tile's clock net.

=====================================  =================================
figure                                 measured (ps)
=====================================  =================================
arrival at the four tile clock pins    261.9 to 264.2
insertion inside each tile, flat       243.2 to 243.3
top clk sinks                          429.8 to 473.3
macro offset, tile alone               -43.6 to -24.0, mean -34.1
macro offset, cluster flat (84)        -43.6 to +17.4, mean -31.9
=====================================  =================================

The macro offset is the clock arrival at a macro less the mean arrival at
the registers in the fan-in of its inputs, so a negative figure means the
macro is clocked early. Every tile macro leads its registers by 24 to 44 ps.
One macro of the cluster, the b store macro u_store.g_macro[0].u_b.u_macro,
is clocked 17.4 ps after its registers. No limit applies, but the figure
stands against the plan's rule that macro clock pins sit at the early end of
the window. Both clock checks ran in the layout tool. OpenROAD gave the tile
55.6 ps of skew and offsets of -43.2 to -24.0 ps on the same inputs.

Flat timing gave these worst slacks through the tile pins (the spine group
holds every tile pin but scan and clock)::

   FLAT func ss setup spine  slack=103.5
   FLAT func ff hold spine  slack=14.0
   FLAT shift ss setup spine  slack=289.0
   FLAT shift ff hold spine  slack=14.0

The worst setup path of the whole cluster in func mode (+10.7 ps) and the
worst hold path (+6.5 ps) lie off the tile boundary.

3. Scan coverage of the cluster ports
-------------------------------------

The cluster netlist holds the tiles as black boxes, so its own run shifts
only the top's four chains. For the other 32 ports the tracer follows each
``scan_in[8t+k]`` through repeaters alone to pin ``scan_in[k]`` of tile t,
and from the tile's ``scan_out[k]`` to ``scan_out[8t+k]``, and fails on a
flop in between, a crossed pair or a cut. The tile's run then shifts all 8
chains inside the same netlist. To close the gap between the two, a third
run links the tile netlist into the cluster and shifts all 36 chains end to
end, which passed with no error.

4. Faults fixed in the checks
-----------------------------

The floorplan check stopped expanding repeaters once 16 nets had been
searched from a chain element, so a link behind a long run of buffers could
read as cut. The bound is now 1,024 nets and reaching it is reported
as its own fault. On the final layouts the old bound did not trip: the
largest search was 51 nets in the tile and 91 in the cluster, and the old
script also passed on both 6_final DEFs.

The clock check read netlists without any LEF, which OpenROAD refuses
(ORD-2010). It now reads the LEFs in both modes, links with hierarchy so
that each tile SPEF can be read by instance path, and groups sinks by those
instance paths. Two further failures were fixed. Reading the properties of a
hierarchical tile pin crashed the timer (segmentation fault in getProperty),
and ``-leaf`` with ``-of_objects`` on a hierarchical net was refused
(STA-0562). The macro offset matched the startpoints of the worst paths into
each macro against register clock pins and found no match for any macro. It
now takes the register cells in the fan-in of the macro inputs and matches
them by instance name. The cluster run is given to the layout tool, which
finished it in 1 minute where OpenROAD took 6 minutes to reach the same
point.

The scan tracer learned black boxes and writes empty modules for fill, decap
and tap cells, which have no simulation model. Without these the routed
netlists did not elaborate. Flat timing now prints a ``CHECK`` line per mode
and corner and fails on a negative worst slack, where it only failed when a
session did not run.

======================================  ==============  ===================
item                                    before          after
======================================  ==============  ===================
clock check in netlist mode             ORD-2010        runs, both levels
macro offset, tile                      not found       20 of 20 macros
macro offset, cluster                   not found       84 of 84 macros
scan shift on the routed netlists       no elaboration  8 + 4 + 36 chains
flat timing verdict                     none            CHECK line per run
======================================  ==============  ===================

5. Failing inputs
-----------------

Each check was run again with its final script on inputs that must fail,
kept in its own folder under build/checks. All failed as they should, and
the good scan examples beside them passed. The copy of the floorplan check
with its old bound of 16 shows that a search which reaches the bound is now
reported as such.

========================  ================================================  ===============================================
check                     input                                             result
========================  ================================================  ===============================================
floorplan                 tile with one macro in MX and clk off its edge    FAIL, 2 items
floorplan                 tile with one SI connection removed               FAIL, scan_in[7] 0 successors, 1,553 unchained
floorplan                 truncated DEF                                     FAIL, cannot-run
floorplan, bound at 16    placed tile                                       FAIL, 2 chains over 16 repeaters
clock                     missing DEF                                       FAIL, cannot-run
clock                     earlier tile clock tree (4_cts)                   FAIL, skew 159.6 ps
clock                     netlist without SPEF                              FAIL, cannot-run
clock                     cluster netlist without the tile netlist          FAIL, cannot-run
clock                     tile SPEF given to a missing instance             FAIL, cannot-run
SLVT share                DEF with every cell SLVT                          FAIL, 66.2 %
SLVT share                truncated DEF                                     FAIL, unreadable
fakeram_256x64            netlist with the macro, platform with its LEF     FAIL
reset                     res_valid without its reset                       FAIL, 389 unknown samples
scan shift                chain cut inside a lower module                   FAIL, untraceable
scan shift                SE tied low on one flop                           FAIL, 33 errors
scan shift                two black-box links crossed at the top            FAIL, chain 0 ends at scan_out[1]
========================  ================================================  ===============================================

6. Not run or not covered
-------------------------

``make signoff`` was not run. It rebuilds both levels, runs a whole sign-off
of each with its own output folder under build/signoff_all, and then these
checks. The SLVT share is measured per level, and the cluster DEF counts the
top's own cells only. Over the whole cluster, four tiles included, the two
counts give 3.6 %. The scan runs simulate the
netlists without delays, so they prove the order and inversion of every
chain but not shift timing, which the flat timing in shift mode covers. The
reset check simulates the RTL, not the netlists. It ran before and after an
edit that holds the RTL assertions off until the first reset, and passed
both times. In the OpenROAD session
that crashed, 16 nets of the cluster SPEF (scan_out port nets among them)
were not found in the linked netlist. The layout tool's session, whose
figures are reported, gave no such warning, but whether it drops such nets
silently was not checked.

.. ============================================================================
.. plan.rst : architecture, floorplan and clocking of the cluster
.. ============================================================================

==========================
Rayong-IRC cluster plan
==========================

1. Design
=========

Rayong-IRC is an FP64 iterative-refinement cluster for an HPC accelerator, which
carries 64 of them beside its tensor arrays. Each cluster runs the refinement
loop of a dense solve, after the mixed-precision method of the reference
document (Lower-Precision FPGA Floating Point Units, sections 2 and 3):
factorization updates and triangular-solve blocks run in FP32, while the residual
``r = b - Ax`` and the update ``x += d`` run in FP64 with one rounding per FMA.

The cluster holds four identical tiles (``irc_tile``) and a top
(``irc_cluster``), about 340,000 cells and 84 SRAM macros, on ASAP7 at 1.15 GHz.
The ports, registers, operations and results are specified in the interface
document. This document gives the architecture, the floorplan, the clocking and
the derivation of the main sizes and margins.

1.1 Memory release
------------------

The memory release of this tape-out withdraws the 256x64 single-port macro. A
build script makes a run-time copy of the kit's platform without it, and every
synthesis and layout step reads that copy. Each tile bank is two 128x64 macros
split by depth, twenty per tile, with the bank multiplexer inside the read cycle.
The x and b stores use four 256x128 macros. A check fails any netlist, layout or
platform copy that still names the withdrawn macro.

1.2 Size
--------

The sizing parameter ``SLICES`` (slices per tile) is 8, the largest that the
requirements accept, and throughput scales with it. The planned sizes are
listed below beside the measured ones. Synthesized counts are standard cells
without macros. Placed counts are the cells of the placed and of the finished
layout, taps, clock tree, repair and hold buffers included, fill left out.

==========  =========  ===========  ==========  ==========  ======  ===========================
Level       Planned    Synthesized  Placed      Finished    Macros  Macro content
==========  =========  ===========  ==========  ==========  ======  ===========================
tile        78,000     57,533       67,285      68,292      20      8 panel banks, 2 residual
                                                                    banks
top         30,000     35,414       53,440      62,360      4       x and b stores
cluster     340,000    265,546      322,580     335,528     84      four tiles and the top
==========  =========  ===========  ==========  ==========  ======  ===========================

The measured counts come from the layout of sign-off run 6 (synthesis, and the
placement and final stage summaries). Of the top's placed cells, 12,177 are
tap cells of the rows in the band and margins, and most of the rest beside
the logic are buffers of the ports, the scan chains and repair. The finished
counts add the clock trees, hold repair and the delay cells of the input
ports (26 in the tile, 43 in the top).

2. Tile
=======

2.1 Units
---------

The tile's units are listed below, one module each.

===================  ===========================================================
Unit                 Content
===================  ===========================================================
``irc_tile_seq``     pass and panel sequencing, bank addresses, buffer halves,
                     row and column counters, result credits, vector requests
``irc_panel_bank``   two 128x64 macros, low = buffer 0, high = buffer 1, panel
                     writes into the shadow buffer, lo/hi mux, read register
``irc_resid_bank``   two 128x64 macros per FP64 lane, 128 rows of r and 128 of b,
                     rows alternating between the macros by row bit 0
``irc_xbar``         precision-mode operand crossbar, one cycle register to
                     register
``irc_slice``        27x27 unsigned multiplier, two stages, sum and carry out
``irc_dot32``        FP32 fused reduction of eight products, one rounding
``irc_fma64``        four slice products into a 106-bit product, addend,
                     normalize, round
``irc_vec_reg``      active and shadow vector registers, loaded from the
                     broadcast
``irc_tile_out``     result formatting, lane max-norm, sticky flags
===================  ===========================================================

2.2 Operand pipeline
--------------------

The latency that the slices see is fixed and asserted in the RTL. The stages are
listed below.

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
0      bank address register
1      macro access
2      bank read register, after the lo/hi multiplexer
3      crossbar input register
4      slice operand register
5, 6   slice stages (sum and carry out at the end of cycle 6)
=====  ==========================================================

The read cycle holds the macro's clock-to-output, the lo/hi multiplexer and the
wire across the 6 um pin channel. The design review found about 360 ps of it
used, against 869.5 ps.

2.3 Residual bank rule
----------------------

In a residual pass each FP64 lane reads ``r_i`` and writes back ``r_(i-L)`` in
the same cycle, where ``L`` is the loop latency from the read's address register
to the write-back's. Rows alternate between the lane's two macros by row bit 0
and ``L`` is odd, so the read and the write-back fall on different macros as long
as issue never pauses while write-backs are in flight. After any gap, issue
resumes only once the lane's pipeline has drained, and the last column starts
only once the previous column's write-backs have drained. Credit stalls can then
occur only in the last column, which writes nothing back. A row is revisited once
per column, 128 cycles later, so the FMA has no one-cycle loop.

A stalled read stage keeps its address and the macro enabled. The macro models
drive X on the output after a cycle without enable, as the kit's do, so the
design never relies on a held output.

3. Top
======

The top's units are listed below.

==================  ============================================================
Unit                Content
==================  ============================================================
``irc_pnl_in``      panel stream input, skid buffer, panel bus in fill order
``irc_xb_store``    x and b, two 256x128 macros each, rows alternating by bit 0
``irc_bcast``       answers tile vector requests, one register stage at the
                    band centre that drives all four tiles' port registers
``irc_update``      two FP64 adders for ``x += d`` with a two-cycle phase
``irc_norm``        max-norm reduction and convergence test
``irc_res_out``     result FIFO of 32 entries, lane and tile queues, credits
``irc_ctrl``        operation sequencing, tile start, status
``irc_ring``        ring node in ``ring_clk``, register file in ``clk``,
                    four-phase handshake between them
``irc_reset_sync``  reset synchronizers of both domains, bypassed by
                    ``test_mode``
==================  ============================================================

No ready or stall travels combinationally through the spine. The tiles stop
issuing rows when their result credits run out, and the FIFO absorbs what is in
flight.

4. Clocks and timing budgets
============================

4.1 Clocks
----------

The clocks of each mode are listed below. Both clock ports keep their names in
shift mode, where each carries the 100 MHz shift clock.

=========  ============  ===========  ================  ================
Mode       Clock         Period (ps)  Setup unc. (ps)   Hold unc. (ps)
=========  ============  ===========  ================  ================
func       ``clk``       869.5        25                8
func       ``ring_clk``  4,000        100               8
shift      ``clk``       10,000       25                8
shift      ``ring_clk``  10,000       100               8
=========  ============  ===========  ================  ================

In func mode ``clk`` and ``ring_clk`` are asynchronous. Every path between
them goes through the ring handshake's synchronizers and is bounded at one
``clk`` period with a maximum delay that ignores clock latency. In shift mode
the tester drives both ports with its one shift clock, so the two are timed as
one clock. ``scan_en`` then reaches the ring chain as a path of that clock,
under the same 3.0 ns budget as the core chains. Hold from ``ring_clk`` to
``clk`` is not checked in shift mode, because every scan flop takes its scan
input while ``scan_en`` is high and the ring's tree is about 170 ps shorter
than the core's.

4.2 Port budgets
----------------

The external budgets are listed below. The tile's ports have 60% of the period
outside the tile and 40% inside, and a minimum input delay of 40 ps that covers
the skew between the top's registers and the tile's.

===================================  ===========  ============
Ports                                Input (ps)   Output (ps)
===================================  ===========  ============
panel stream, ``res_ready``          350          n/a
result stream, ``pnl_ready``         n/a          390
ring                                 2,000        2,000
scan, shift mode                     3,000        3,000
tile ports                           521.7        521.7
===================================  ===========  ============

The budgets count from the register whose clock arrival is nearest the mean,
chosen at each corner. The accelerator's top-level team times the cluster
through its timing views, which carry no clock reconvergence credit and no
driving cell, so every port arc must meet its budget without them, at SS, TT
and FF in both modes. Two rules in the layout serve this. The tile's scan
outputs are driven by BUFx12f cells, because those of tiles 0 and 2 cross the
band to the east edge under the 390 ps func budget. The final repair of both
levels leaves every input's hold 12 ps above its bound at each corner, judged
against that corner's reference register without the driving cell and the
credit. The flow's sessions load several corners, and their common reference
register lay up to 16.6 ps from the FF one. The 12 ps also cover the input
slew, which a view takes as sharp (about 8 ps at the tile's SS corner).

4.3 Clock tree
--------------

The clock enters at the south-west corner, where the accelerator's clock spine
ends. The top's tree runs up an 8 um west margin to the band centre and branches
to the four tile clock pins, at the middle of each tile's port edge, and to the
top's own sinks. Tile 3's clock pin lies about 590 um from the corner along the
trunk, so the trunk uses LVT buffers of the BUFx12f class on M6 and M7 with a
non-default rule.

The insertion delay budget is 300 ps in the top and 340 ps in the tile, derates
included, against the 650 ps limit. The top's share was planned at 260 ps. The
routed trunk reaches the tile pins in 273 to 281 ps over its 590 um (sign-off
run 6, 260 to 276 ps in earlier layouts), so the share
is set at 300 ps, which leaves 10 ps with the tile's 340 ps. The skew limit is 60 ps inside a tile (flops
and macro clock pins) and 120 ps across the cluster. Top registers that drive
tile pins and the tile's port registers stay within 40 ps of each other, so the
spine's back-to-back paths hold without long buffer chains.

The SRAM views are typical only and ask 50 ps of hold at every corner. Macro
clock pins therefore sit at the early end of the tile's skew window, never after
the mean clock arrival at the registers that drive them and at most 40 ps before
it, which the read cycle's slack absorbs. Each macro's clock buffer is chosen
from the timing at the clock tree stage for a 20 ps lead, at both levels. Hold
padding goes before the fork of a bank's shared write bus and outside the pin
channels. The estimates allow about 2,500 hold cells per tile and 1,000 in the
top.

4.4 Scan
--------

All flip-flops take a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. The first stages of the reset synchronizers are the only
asynchronous flops. Every other flop is a scan flop. Each tile has 8 chains and
the top 4 (3 on ``clk``, 1 on ``ring_clk``). No chain mixes clocks or ends on a
synchronizer's first stage. Clock gates are ICG cells whose test enable is
``scan_en``.

5. Floorplan
============

5.1 Tile
--------

The tile's area comes from 63% utilization, counted as standard cells, taps and
macros over the core at the placed, scan-inserted netlist. The plan's estimate
(78,000 cells at about 0.115 um2, 9,000 um2, with 7,224 um2 of macros) gave
210 x 123 um. The measured placed netlist has 10,660 um2 of cells and taps, and
with the 7,223 um2 of macros and a 2% margin for later timing fixes the core
needs 28,725 um2.

The tile's shape comes from the cluster's aspect ratio. The cluster is two tiles
wide plus the 8 um west margin, the 10 um channel and the 6 um east margin, and
two tiles high plus the 104 um band and two 4 um edge margins. Each tile adds a
1.08 um port-edge margin to its core height ``c``. For a 1.3:1 cluster the tile
width ``w`` is then ``1.3 c + 62.2`` um, and with ``w c`` equal to the core area
the core height is 126.64 um, rounded to 469 rows of 0.27 um (126.63 um). The
outline is 227 x 127.71 um (28,990 um2), within the 29,028 um2 frozen at RTL
freeze, and the cluster is 478 x 367.42 um, 1.301:1. The derivation is repeated
in the tile's setup script, and the tile's area never grows.

The macros stand in two column pairs, one at the west edge and one at the east
edge, five rows each. Each row is one bank: its low macro (MY) and high macro
(R0) face a shared 6 um pin channel that holds the bank multiplexer, the read
register and hold buffers. The west pair holds panel banks 0 to 3 and residual
bank 0, the east pair panel banks 4 to 7 and residual bank 1. The crossbar,
slices and reductions fill the centre, with the port registers along the port
edge. The macros keep orientations R0 and MY so that their M4 pins stay
horizontal. The macro block is 2 x (2 x 16.72 + 6) = 79 um wide and
5 x 21.6 um tall plus 1.08 um between rows.

Tile routing uses M1 to M6. The grid has M1 and M2 rails, M5 and M6 straps and
supply pins on M6. Tile pins are on M5 along the port edge.

5.2 Cluster
-----------

The cluster's regions are listed below, from south to north.

==============  ==============================================================
Region          Content
==============  ==============================================================
south row       tile 0 (west) and tile 1 (east), R0, port edge north,
                10 um channel between them
band, 104 um    x and b macros at the centre in two mirrored pairs facing
                shared pin channels, broadcast spine east-west, panel input at
                the west end, result output at the east end, ring node and
                reset synchronizers at the west end
north row       tile 2 (west) and tile 3 (east), MX, port edge south
west margin     clock trunk, reset and ring repeaters from the south-west
(8 um)          corner to the band
==============  ==============================================================

The band was planned at 92 um. Up to 1,620 nets cross the column of store
macros, which block M1 to M4 over 84 of the band's height. At 92 um the tracks
across the column (M6 over the macros, M2, M4 and M6 beside them) number 1,586,
97% used, and the first global route failed there. At 104 um they number 2,264,
72% used, and the cluster routes with no overflow.

The first tile outline (236 x 123 um) gave a cluster of 496 x 358 um, 1.39:1,
against the required 1.3:1. The tile was then reshaped at the same area
(section 5.1), so the cluster is 478 x 367.42 um, 1.301:1, with the same band,
channel and margins. The project's floorplan check holds the cluster's width
over height to 1.25 to 1.35.

``clk``, the resets and the ring pins sit on the south edge at the south-west
corner. The panel stream and ``scan_in`` are on the west edge within the band,
the result stream (``res_ready`` too) and ``scan_out`` on the east edge within
the band. Side pins are on M4.

The top routes on M1 to M7. M8 and M9 carry only power: M7 straps over the
tiles and an M8 and M9 mesh, fed at the accelerator's bumps, which are modelled
as feed points on the M9 straps on a 40 um grid.

6. Power
========

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 1% in the tile and 2% in the top. The SRAM views carry no power
figures, so the drop analysis uses 3 mW per 128x64 macro and 7 mW per 256x128
macro. Both are estimates, and every drop figure that rests on them is marked as
an estimate.

The sign-off command's power analysis adds the configuration's macro figure to
the power that each macro's own Liberty view gives in the workload. The
128x64 view already carries about 3.2 mW there, so each 128x64 macro counts
about 6.2 mW and each 256x128 about 10.2 mW, and the power and drop figures of
sign-off are conservative. The table below sets the figures of sign-off run 6
beside the same power with the specification's macro figures alone, in mW.

=============================  ==============  ===========================
Figure                         Sign-off run 6  Specification's SRAM figures
=============================  ==============  ===========================
tile, 20 x 128x64 macros       124.7           60.0 (20 x 3)
tile                           152.3           87.6 (152.3 - 124.7 + 60.0)
top, 4 x 256x128 macros        40.9            28.0 (4 x 7)
top logic                      22.4            22.4
cluster                        672.4           400.8 (4 x 87.6 + 28.0 + 22.4)
=============================  ==============  ===========================

The SRAMs draw 539.6 mW of the cluster's 672.4 mW in sign-off and 268 mW on
the specification's figures. The top's logic is the cluster's power less the
macro power of the report (672.4 - 650.0), which counts each tile as a macro.

The top's drop is computed with one feed point for each bump of the
accelerator: each rail's bumps form a 40 um square grid, and the VDD and VSS
grids are staggered by half a pitch in both directions. A bump's feed point
lies on the nearest M9 strap of its rail at the bump's height. ``make bumps``
writes these points from the routed layout into the sign-off configuration;
that gives 108 VDD and 108 VSS points on the 478 x 367.42 um outline. The tile's
drop is computed with feed points where the top's M7 straps cross the tile's M6
supply pins, 1,008 for each rail, which ``make feeds`` writes from the routed
cluster and the tile abstract. The crossings of tiles 1 and 3 lie 0.576 um east
of those of tiles 0 and 2, and the points of tile 0 are used.

The four tiles draw about 610 mW of the cluster's 673 mW (the workload run's
figures), and all of it crosses the M8 and M9 mesh sideways from a bump. With
straps of 1.6 um at a 20 um pitch for each rail, the four store macros alone
(41 mW with the estimate) dropped the top by 2.2%, so M8 and M9, which carry
nothing else, have a 1.6 um strap of each rail every 5.2 um. The top's M7
straps (0.544 um, one of each rail every 5.4 um) cross each tile's M6 pins
with a via array at every crossing. Those crossings are the tile's feed
points, and at a 10.8 um pitch the tile's drop from them reached 1.08%, above
its 1% share, at the macros farthest along the M6 pins from a crossing.

The sign-off command's drop analysis draws a hardened block's current at the
centre of each of the block's supply pin shapes. A tile's supply pins are M6
straps across its whole width, so in that analysis each strap's 9 mA runs
along the 0.288 um M6 pin to the one point in its middle, and the top reads a
drop of 5.4%. Inside the tile the strap hands its current to a via stack at
every M5 crossing, every 5.4 um. The project's own check of the top's drop
(``make checks-top-ir``) repeats the analysis with the same power, resistances
and feed points and each tile pin cut into pieces of 5.4 um, so that the
tile's current is drawn along the strap as the tile draws it. With the pins
left whole it gives the sign-off command's 5.41%.

7. Verification
===============

7.1 Testbench
-------------

The cluster testbench runs eight directed and random runs against the
reference model (``workload``, ``resid``, ``vecload``, ``special``,
``backpressure``, ``reset``, ``ring``, ``panel``), and the tile testbench five
more at the tile's own ports (``tile_panel``, ``tile_resid``, ``tile_mixed``,
``tile_random``, ``tile_rate``). Each run has a watchdog, every operation of
the tile runs has a cycle budget, and every result, residual, register and
flag is compared with the model. ``resid`` ends with a residual pass of 1,024
rows by 128 columns for the sustained FP64 figure, and ``tile_rate`` measures
a tile's FP64 issue rate over 24 resident panels (interface document, section
4.7). Together the thirteen runs take about 38 s in Verilator.

7.2 Mutants that survive
------------------------

The sign-off command's mutant draw leaves four mutants alive that no stimulus
within the port rules tells apart from the design. Three of them were proved
equivalent with SymbiYosys (``make formal-mutants``, record in
``runs/mutants_2_proof.rst``). Each proof is a miter of the real unit and a
mutated copy made at run time, and each miter was also run once against a
mutant that changes the outputs, where it gave a counterexample. The fourth
is still believed equivalent, for the reason given below.

The mutants and their state are listed below.

=====================================  ========  ==========================================
mutant                                 state     proof or reason
=====================================  ========  ==========================================
LZC level-0 zero flag of input bits    proved    FMA miter, k-induction. A nonzero sum
59:58 takes bit 59 as zero (tile,                always has a bit at or above LZC input
FMA 1)                                           bit 94, or is the product's sticky bit
                                                 with the exponent marker at bit 254.
LZC level-0 zero flag of input bits    proved    Same miter and reason. The FMA sits in
41:40 inverted (tile 2, FMA 1)                   the same environment in every tile.
Norm takes tile 3's done outside       proved    Controller and norm miter, k-induction.
RESID                                            The norm is cleared at every start, and
                                                 only a RESID that ends reads it.
Result queue reads tile 0's last flag  believed  In RESID the four lanes of an entry are
from tile 2 (tile 1's from tile 3)     equiv.    written at once with one tile's last flag
                                                 and read from one head entry, so the flags
                                                 of the selected and the right tile agree.
                                                 The queues are empty at every start. Both
                                                 proof attempts ran out of time.
=====================================  ========  ==========================================

The FMA proofs assume only two facts of the slice product of an issue, that
it lies below 2^106 and that it is at least 2^52 when one operand is normal
and the other is not zero. Without them the miter finds a counterexample.
The tile bench puts the leading one of an FMA sum at every position from
input bit 94 to 254, which is every position that a nonzero sum can reach.

8. Cluster ECO
==============

8.1 Change
----------

Release 1.1 adds the read-only ``CYCLES`` register at 0x18 and reads ``ID`` as
revision 2 (interface document, sections 5.2 and 5.3). The tiles are not
touched. The change is made as an ECO on the routed cluster of release 1.0.1,
whose RTL and scripts stay frozen, so that ``make`` still rebuilds that
database. The RTL, bench and model changes are patches that ``make
eco-sources`` applies to a copy, and the ECO level ``irc_cluster_eco1`` has a
sign-off configuration of its own with the cluster's bars.

The ring node answers a write to ``CYCLES`` with ERR itself, as it does for
``ID``, and passes a fourth index bit to the core for reads only. Writes in the
core still decode three index bits, so the configuration registers keep their
logic. The registers whose next state changes are listed below.

==============================================  ========  =========================================
Registers                                       Count     Change
==============================================  ========  =========================================
``u_ring.u_regs.cycles[31:0]``                  32, new   the operation cycle count
``u_ring.u_node.req_index[3]``                  1, new    fourth index bit of the access descriptor
``u_ring.u_regs.ack_rdata[31:0]``               32        read multiplexer with ``CYCLES``
``u_ring.u_node.req_index[2:0]``,               37        descriptor load also for a read of 0x18
``req_wdata``, ``req_write``
``u_ring.u_node.node_q[1:0]``, ``req``,         4         node sequence and status with the new
``response_err_q``                                        core address
``u_ring.u_node.response_data_q[1:0]``          2         ``ID`` revision bits
==============================================  ========  =========================================

8.2 Method
----------

The patched RTL is synthesized with the released script. Because synthesis
restructures logic far from a change (a structural comparison of the two
netlists differed at 8,301 registers), the changed registers are found by
function: both netlists are simulated on the same 262,144 random patterns,
with every register output, port and macro output drawn from its name, and a
register whose next state differs in any pattern is changed. That gives the
74 released and 33 new registers above. The patch disconnects the changed
registers' data inputs in the routed netlist, removes the gates left without
loads (226), and copies the patched synthesis' cones of the changed registers
in under new names (464 gates). The equivalence check proves the ECO netlist
equal to the patched RTL, so a register that the simulation missed would fail
there.

In the routed database every released cell is locked and kept from resizing.
The new cells start at the mean of the pins that they share with placed cells
and are legalized around them. The 32 ``CYCLES`` registers hang on a copy of
the leaf clock buffer that drives their neighbours in the register file,
driven from the same net, so they see the same insertion and the released
leaf keeps its load. ``req_index[3]`` joins its neighbours' ``ring_clk``
leaf. Each group enters the scan chain of its clock neighbour, ahead of it.
The changed nets lose their wires and are routed again incrementally, and
repair runs on extracted parasitics at SS, TT and FF, as in the released final
stage. Repair on global-route estimates was tried first and padded about
1,600 released paths that sign-off had passed, so it is not used.

8.3 Size bounds
---------------

The ECO's own goals bound its size. Releases 1.4 and 1.5 make the patch
again from the release 1.0.1 database with both changes (section 8.5), so the
bounds cover both. The bounds, their derivation and the figures of the
sign-off command's frozen check are listed below.

==================  =======  ==================================================  ========  ========  ========
Figure              Bound    Derivation                                          1.1       1.4       1.5
==================  =======  ==================================================  ========  ========  ========
``cells_added``     1,300    852 cells of the patch (813 gates, 36 registers,    512       1,000     1,046
                             three clock buffers) and up to half as many again
                             for hold and slew repair
``cells_removed``   800      the 589 released cells that the patch removes       226       589       591
                             (5 registers, 584 gates and buffers) and a third
                             more for a patch from another synthesis run
``cells_moved``     0        every released cell is locked                       0         0         0
``nets_rerouted``   2,500    about three signal nets a patch cell, each new or   1,230     1,396     2,302
                             gaining or losing a pin
==================  =======  ==================================================  ========  ========  ========

The patch of release 1.5 holds 825 gates, 38 registers and three port
buffers, and removes 6 registers and 585 gates and buffers, within the same
bounds. Its 2,302 rerouted nets are the sign-off command's count, and the
ECO stage's own report counts 1,412 nets that it routed again.

8.4 Scan chains
---------------

The chain lengths of both releases are listed below, as the scan shift check
traced them. The 32 new ``clk`` registers join chain 32 and ``req_index[3]``
the ring chain, which now inverts because its length is odd. Release 1.4 takes
five registers out of chain 32 and adds one (section 8.5). A load of the
longest chain takes 2,994 shift cycles (29.94 us at 100 MHz).

=========  ==================  ==============  ============  ============  =========
Chains     Logic               Release 1.0.1   Release 1.1   Release 1.4   Inversion
=========  ==================  ==============  ============  ============  =========
0 to 31    tiles               1,785 or 1,783  unchanged     unchanged     inverted
32         top, ``clk``        2,966           2,998         2,994         none
33, 34     top, ``clk``        2,966           2,966         2,966         none
35         top, ``ring_clk``   140             141           141           inverted
=========  ==================  ==============  ============  ============  =========

8.5 Reset handshake
-------------------

Releases 1.4 and 1.5 carry the reset handshake fix of the interface
specification, section 6, in the same ECO level, as the patches in
``eco/reset_handshake/`` applied after those of release 1.1. The core side's
acknowledge register ``ack_q`` takes the ring side's synchronized reset
through ``u_handshake_reset``, which sets it, and the acknowledge that the
node sees is also raised by that reset as it asserts. The fill state and its
count go, the node waits for every acknowledge and, after its own reset, for
an acknowledge seen high and then low, and the three port handshakes are
gated at the top with the synchronized resets. The registers whose next
state changes, beyond those of section 8.1, are listed below, with the
changed endpoints of the patch made from both changes (ECO run 3).

=====================================================  ==============  ============================================
Registers or ports                                     Count           Change
=====================================================  ==============  ============================================
``u_handshake_reset.stage1_q``, ``stage2_q``           2 new           reset synchronizer in ``clk``, no scan twin
``u_ring.u_regs.core_ready``, ``ack_q``                2 new           status register, now a plain flop, and the
                                                                       acknowledge, set by the ring reset
``u_ring.u_node.ack_seen_q``                           1 new           the node's wait after its reset
``u_ring.u_regs.state_q[1:0]``, ``fill_q[1:0]``,       6 removed       handshake state, fill count, the old
``core_ready``, ``ack``                                                status register and acknowledge
``u_ring.u_regs`` configuration, ``op_write``,         212 endpoints   a request is taken only while ``ack_q`` is
``cycles``, ``ack_q``, ``ack_rdata``, ``ack_err``                      low, with ERR while the core is in reset
``u_ring.u_node`` sequence, descriptor, response       78 endpoints    no decision on ``core_ready``, the wait
                                                                       after a reset
``pnl_ready``, ``res_valid``, ``ring_out_valid``       3 ports         gated with the synchronized resets
=====================================================  ==============  ============================================

The patch tool handles two cases that release 1.1 did not need. A register
that only the released synthesis has is removed, and its scan chain is closed
over it, through the buffers of its scan path, which go with it. A changed
output port keeps its net, whose old driver and other loads move to a net of
their own, and it gets a new buffer, placed at the port with its gate beside
it, because the patch removes the released port buffer with the port's old
cone. The patch removes 6 registers and 585 gates and scan-path buffers,
copies 825 gates and adds 38 registers, and the ECO adds 1,046 cells with
repair and reroutes 1,412 nets (ECO run 3). The synchronizer's two flops
take the clock of the acknowledge register, which they feed, and stay out of
the scan chains.

9. Speed grade at 1.25 GHz
==========================

9.1 Levels and method
---------------------

Release 1.2 adds a second implementation of release 1.1's function for the
accelerator's faster bin, with the core clock at 800 ps. The levels
``irc_tile_1250`` and ``irc_cluster_1250`` build the released tile RTL and
the cluster RTL with the ECO's patch (``CYCLES``, ``ID`` revision 2), so both
grades read the same registers. Clocks, modes, ports, outlines (tile 227 x
127.71 um, cluster 478 x 367.42 um), tile places, cluster pins, pin order and
bumps are those of release 1.1. The ring stays at 250 MHz, scan shift at
100 MHz, and the cluster's port budgets at 350 ps in and 390 ps out, because
the accelerator's side of each port does not speed up with the bin. Tile
ports keep the 60% and 40% split of the new period (480 ps outside) and the
40 ps minimum input delay.

The RTL, model and bench are unchanged. Both levels run the released flow
scripts, and each grade level gives its own settings last, in
``flow/irc_tile_1250/setup.tcl`` and ``flow/irc_cluster_1250/setup.tcl``.
Synthesis targets 800 ps from the grade's constraints, with all three
thresholds and registers in LVT, as released.

9.2 Path classes
----------------

Each class's worst setup slack at SS against the 800 ps period is listed
below, placed (ideal clocks) and finished (propagated clocks, extracted
parasitics), with the period at which it would just meet. The figures come
from grade run 1 (released settings) and grade run 2 (the grade's settings),
read with ``make path-classes-LEVEL-STAGE``.

===============================  ========  ========  ========  ========  ==========  ===============================
Class                            Run 1     Run 1     Run 2     Run 2     Meets at    How it is met
                                 placed    finished  placed    finished  (run 2)
===============================  ========  ========  ========  ========  ==========  ===============================
FP32 reduction (tile)            +39.6     +12.0     +39.4     +19.5     780.5       synthesis at 800 ps, repair
FMA product and alignment        +32.1     +10.3     +43.1     +22.9     777.1       synthesis at 800 ps, repair
FMA normalize and round          +38.2     +21.3     +37.5     +26.6     773.5       synthesis at 800 ps
FP64 accumulate loop             +55.2     +46.6     +56.2     +28.1     772.0       synthesis at 800 ps
crossbar fan-out                 +38.1     +32.9     +56.4     +30.9     769.1       placement as released
bank read and depth mux          +256.2    +262.9    +202.1    +226.6    573.4       released macro plan
tile output ports                +88.8     +64.5     +108.0    +57.6     742.4       60/40 split of 800 ps
FP64 adder (top)                 +21.6     +4.4      +59.0     +27.9     772.1       synthesis at 800 ps, repair
x broadcast across the band      +54.1     +19.5     +71.1     +49.2     750.8       released spine
cluster input ports              +34.4     +0.7      +40.3     +13.4     786.6       released port buffers
cluster output ports (scan)      -13.9     -7.6      +76.9     +63.1     736.9       scan outputs at the tile's east
                                                                                     end (section 9.3)
tile ports into the top          +83.6     +84.3     +12.9     +85.3     714.7       released tile places
CYCLES incrementer               +124.0    +61.9     +116.0    +87.3     712.7       synthesis at 800 ps
===============================  ========  ========  ========  ========  ==========  ===============================

The datapath classes meet 800 ps from synthesis' own structure at the new
target, with the released placement and repair. The only class that missed
was the tiles' scan outputs in func mode, whose budget does not scale with
the clock. No class needed an RTL change.

9.3 Scan ports of the tile
--------------------------

In the grade every tile chain takes every eighth register of the ordered
list, so each runs west to east and ends at the tile's east end. The scan
outputs stand at x = 190 to 222 um of the port edge, on BUFx12f SLVT
drivers, and the scan inputs at x = 4 to 40 um. In the cluster the outputs of
tiles 0 and 2 then need about 130 um less wire to the east edge, and the
outputs of all four tiles reach their ports through a buffer chain. The
chains keep 1,784 and 1,785 registers, and each has one link between clock
branches for each of the tile's nine branches.

9.4 Clock insertion and thresholds
----------------------------------

The insertion split of section 4.3 holds: the top reaches the tile clock pins
in 281 to 283 ps against its 300 ps share, and the tile reaches its sinks in
250 to 271 ps against 340 ps, 555.7 ps flat against the 650 ps limit. Skew is
48.5 ps in each tile and 73.3 ps across the cluster, and every macro is
clocked 0.2 to 39.7 ps ahead of its registers (0 to 40 ps allowed).

Each level may use up to 28% SLVT cells. The grade is planned at no more than
10% in the tile and 15% at the top, so that leakage and the tile's drop stay
inside their shares. Synthesis and repair use 5.0% in the tile and 8.8% at the
top.

9.5 Size
--------

The measured sizes of the grade are listed below beside release 1.1, counted
as in section 1.2.

==========  ===========  ===========  ==========  ==========  ===========  ===========
Level       Synthesized  Synthesized  Placed      Finished    Finished     Utilization
            1.25 GHz     1.15 GHz     1.25 GHz    1.25 GHz    1.15 GHz     1.25 GHz
==========  ===========  ===========  ==========  ==========  ===========  ===========
tile        57,996       57,533       67,981      69,225      68,292       63.0%
top         35,749       35,414       53,836      61,552      62,646       73.5%
cluster     267,733      265,546      325,760     338,452     335,814      n/a
==========  ===========  ===========  ==========  ==========  ===========  ===========

The tile's finished utilization is 63.01% (10,886.6 um2 of cells and taps and
7,223.0 um2 of macros over 28,740.2 um2), at the 63% target to one decimal and
0.01% above it unrounded. The placed utilization, on which the outline was
set, is 62.4%.

9.6 Power and drop
------------------

The power of the grade in the sign-off command's workload at TT is listed
below beside release 1.1, in mW, on both bases of section 6: the sign-off
command's, which adds the configured macro figure to each macro view's own
power, and the specification's SRAM figures alone.

=============================  ==========  ==========  =============  =============
Figure                         Sign-off    Sign-off    Spec. SRAMs    Spec. SRAMs
                               1.15 GHz    1.25 GHz    1.15 GHz       1.25 GHz
=============================  ==========  ==========  =============  =============
tile logic                     27.6        29.5        27.6           29.5
tile macros (20 x 128x64)      124.7       130.5       60.0           60.0
tile                           152.3       160.0       87.6           89.5
top logic                      22.4        24.2        22.4           24.2
top macros (4 x 256x128)       40.9        42.0        28.0           28.0
cluster                        672.4       706.4       400.8          410.4
=============================  ==========  ==========  =============  =============

The 1.15 GHz column is sign-off run 6 and the 1.25 GHz column sign-off run 9.
The logic draws 7% more in the tile and 8% more at the top, a little less
than the 9% of the clock, because leakage (2.7 mW in the tile) does not scale
with it. The macro views' own power scales with the clock, the configured
figures do not.

The tile's grid is kept. Fed at the crossings of the cluster's M7 straps,
which the grade keeps as well (``make feeds-grade`` writes the same 1,008
points a rail as ``make feeds``), the tile's drop is 0.94% on VDD and 0.92%
on VSS against its 1% share, where release 1.1 reads 0.90%. The top's drop
with each tile's current drawn along its pins is 1.40% and 1.46% against 2%
(``make checks-top-ir-grade``). The sign-off command's own model, which draws
each tile's current at its whole pin shapes, reads 3.50% and 4.33%, the tool
item of release 1.1 at the grade's power.

10. Spare cells and the metal-only fix (release 1.3)
====================================================

10.1 Levels and method
----------------------

Release 1.3 brings the grade's cluster to revision 3 of the register map
(interface specification, sections 5.2 and 5.3). ``CYCLES`` stops at
0xFFFFFFFF until the next accepted ``OP`` write or core reset, and ``ID``
reads 0x49524303. The change is made as a metal-only fix on a base with
spare cells. The base ``irc_cluster_1250`` is rebuilt with the scripts and
settings of section 9 and spare cell groups in its top band. The fix level
``irc_cluster_1250_eco2`` starts from the routed base, which ``make``
rebuilds, and wires spares of it on M1 to M4 and V1 to V3. Its RTL is the
released RTL with the release 1.1 patches and then its own, and its
synthesis under the grade's constraints is its equivalence reference. The
grade's tile and the 1.15 GHz product are not changed. The tile has no
spares, because its outline is at the 63% target (section 9.5).

10.2 Spare group
----------------

Each group holds 14 LVT cells, one of each kind. The cells and the use that
each is kept for are listed below.

===============================  ============================================================
Cell                             Use
===============================  ============================================================
``TIELOx1``                      holds every spare input and the flop's D pin low
``INVx2``, ``INVx4``             inverts a term, and the INVx4 drives it over a few groups
``BUFx2``, ``BUFx4``             repeats the output of a weak gate toward a distant group
``NAND2xp5``, ``NOR2xp33``       two-input terms
``OR2x2``                        forces a select into a read value, such as a new ``ID`` bit
``XOR2xp5``                      a compare, or a data bit inverted
``AO21x1``                       a gated enable, (A1 and A2) or B
``OA21x2``                       a gated clear, (A1 or A2) and B
``NAND4xp25``, ``NOR4xp25``      a detect of four register bits, on Q (NAND4) or QN (NOR4)
``SDFHx1``                       a new state bit, as a scan flop on an ungated clock
===============================  ============================================================

The gates' inputs and the flop's D pin are tied to the group's tie cell,
and the gate outputs are left open. The gates, the tie cell and its net are
dont_touch, which keeps repair and resizing off them. The flop is left free,
because a dont_touch flop stops the clock tree builder (design review,
section 4, S2).

10.3 Count and pitch
--------------------

Every top register is to lie within 15 um of a group in a straight line,
so that a fix reaches a spare without a long wire. On a square grid of pitch
``p`` the point farthest from every grid point is the centre of a square,
``p / 1.414`` away. A 15 um reach allows up to 21.2 um, and the pitch is
20 um (14.1 um at the centres). The grid keeps 8 um from the band's edges
and the die's sides and is centred on the band, which gives the points
below.

* ``floor((104 - 2 x 8) / 20) + 1 = 5`` rows, at y = 143.7 to 223.7 um
* ``floor((478 - 2 x 8) / 20) + 1 = 24`` columns, at x = 9 to 469 um
* ``5 x 24 = 120`` points

The four store macros (x 189.55 to 288.40 um, y 141.7 to 225.7 um) with
2 um of clearance cover six columns in every row, so 30 points fall on them
and 90 are clear. With those 30 dropped, 1,328 top registers lay beyond
15 um of a group, as far as 70.8 um, around and between the macros (spare
run 1). A point on a macro therefore moves to the nearest clear place within
half a pitch, first along its row and then along its column, into the
channels between the macros and the strips above and below them. A point
that lands within half a pitch of a placed group is dropped. This moves 27
points and drops 3, since in the three middle rows two points move into the
12 um channel between the second and third macro. The count follows.

* ``90 + 27 = 117`` groups
* ``117 x 14 = 1,638`` cells, which are ``1,638 / 61,552 = 2.66%`` of the
  top's finished cells in release 1.2

The earlier estimate was about 100 groups and 1,400 cells (2%). The 27 groups
beside the macros are the ones that close the reach there. The largest
distance from a top register to its nearest group is 14.2 um, and none lies
beyond 15 um (spare run 1).

10.4 Clocks and chains of the spare flops
-----------------------------------------

The spare flops take the ungated core clock from the ``clk`` port net, so
the tree builder takes them as top sinks. The four groups nearest the ring
node (nearest the centroid of its registers, at (127.0, 148.8) um) take
``ring_clk`` instead, so that a fix in the ring's domain finds a flop of
that clock nearby. That puts 113 spare flops on ``clk`` and 4 on
``ring_clk``. Their scan enable is ``scan_en``, and they are stitched into
the top chains after placement with the other flops. The top chains of the
rebuilt base are listed below (spare run 1). In release 1.2 the core chains
held 2,977 flops at most and the ring chain 141.

=====  ============  ======  ===========
Chain  Clock         Flops   Spare flops
=====  ============  ======  ===========
32     ``clk``       3,015   36
33     ``clk``       3,015   23
34     ``clk``       3,013   54
35     ``ring_clk``  145     4
=====  ============  ======  ===========

A load of the longest chain takes 3,015 shift cycles (30.15 us at 100 MHz).

10.5 Logic of the fix
---------------------

Revision 3 counts a busy cycle only while the count is below all ones. The
synthesized counter reads busy inverted (busy_n, a buffered QN of
``u_ctrl.busy``) at seven pins: the carry chain's entry, an OR3 at the start
of the chain of the low count bits, and six per-bit selects. The fix gives
these seven pins busy_n OR full, where full is the AND of the 32 count bits,
so that the count holds at all ones as it holds while idle. Six other loads
of busy_n (the ``OP`` write lock, the ``STATUS`` read and the control's own
logic) keep it.

Every register has only a QN output. A NOR4 of four QN pins is high when
the four bits are ones, which gives a term of the detect in one stage, where
four-input ANDs on QN would assert at a count of 0 (design review, section
4, S3). Three count bits (5, 12 and 17) have QN nets wired on M5 through V4,
which the fix must not touch. They are tapped at the existing inverters on
their QN (Q polarity) into a NAND4, which is low when its bits are ones, and
bit 13, the Q tap nearest them, fills its fourth input. The 28 QN taps feed
seven NOR4 gates.

The detect has three levels and ends in AO21 cells beside the chain's entry,
in the group nearest it (the hub). Each term leaves its group through that
group's BUFx4 or INVx4, so the weak four-input gates never drive a long
wire. The groups farthest from the counter choose their four taps first, so
that no tap runs past a nearer group. The levels are listed below.

=====  ==================================================  ===================================
Level  Cells                                               Output
=====  ==================================================  ===================================
1      seven NOR4 on QN taps, one NAND4 on Q taps (hub)    eight terms, each of four bits
2      NAND4 of four NOR4 terms and its INVx4 in a         ``ones_b``, high when those 16
       neighbouring group, three of the terms through      bits are ones
       their groups' BUFx4
2      INVx4 on each of the other three NOR4 terms, in     three inverted terms
       their own groups
3      NOR4 of the Q term and the three inverted terms     ``ones_a``, high when the other
       (hub)                                               16 bits are ones
3      two AO21, busy_n OR (``ones_a`` AND ``ones_b``)     the hub's into the chain's entry
                                                           alone, the neighbour's into the
                                                           six other pins
=====  ==================================================  ===================================

The neighbour's AO21 takes ``ones_a`` through the hub's BUFx4, so the hub's
NOR4 drives only its own AO21 and that buffer.

``ID`` changes from 0x49524302 to 0x49524303, only bit 0 from 0 to 1. The
bits where ``ID`` is one take the ID read select (the AND of node access,
read and address 0x00) into their read value gate. Bit 0 takes the same
select through an OR2 in front of its value input, at the AO32 that loads
``u_ring.u_node.response_data_q[0]``, so an ``ID`` read returns a one there
and every other read is unchanged. The fix takes 21 spares in 8 groups
(fix run 1).

10.6 Routing and masks
----------------------

The fix keeps the base's placement, clock tree, fill and every wire and via
from V4 upward. Only M1, V1, M2, V2, M3, V3 and M4 change, seven masks. The
changed nets lose their wires on the base database. A routing session of
their own holds every other net (about 52,000) as a special net whose wires
are fixed shapes, so the router can neither move nor reroute them. The
changed nets are routed on M2 to M4, with V1 down to the pins, because M1
carries the cells' pins and rails. Antenna repair stays off, since it would
add cells. The routing of the changed nets is then put into the edited
layout, which is checked and timed as the fix's final stage.

10.7 Goals of the fix
---------------------

The fix's own goals bound its size. They are listed below with their
derivation and the figures of the two final DEF files compared (fix run 1,
and reset run 2 for this base).
The sign-off command's goals read the same five figures, and its frozen
check finds 0 changes in all 17 of its items (sign-off run 10).

==================  =====  =====================================================  ========
Figure              Bound  Derivation                                             Measured
==================  =====  =====================================================  ========
``cells_added``     0      the fix uses spares of the base only                   0
``cells_removed``   0      unused spares stay in place                            0
``cells_moved``     0      the placement is held                                  0
``cells_resized``   0      a size change alters the base layers                   0
``nets_rerouted``   66     32 count taps, busy_n, the ``ID`` value and select     66
                           nets, the tie nets of the 9 groups and 22 new nets
==================  =====  =====================================================  ========

10.8 Timing budget of the detect
--------------------------------

The detect's delay adds to the carry chain's, because the gated enable
enters the chain at its entry. The budget is set in the base's clock frame
at SS, which the fix keeps:

* The low count bits' D pins are due about 1,230 ps after the clock edge
  (800 ps period and about 430 ps of capture clock, less 25 ps of
  uncertainty and 24 ps of setup, plus a 49 ps reconvergence credit).
* The carry chain takes about 360 ps from its entry to a low count bit, so
  the entry needs the gated enable by about 870 ps.
* A count register's QN switches about 605 ps after the edge (about 490 ps
  of clock and 115 ps to QN under the taps' load).

That leaves the detect about 265 ps from QN to the chain's entry. A
NOR4xp25 alone took 238 ps into a long wire, which is why every four-input
gate drives only a buffer or an inverter in its own group. The kept mapping
takes 200 ps from QN to the entry, and the ``CYCLES`` class reads +16.8 ps
at SS against +88.0 ps on the base (fix run 1).

Since release 1.5 the base is built for the fix. Its repair meets the paths
from busy into the count registers with 160 ps more in hand, the detect's
room, and it routes the nets that the fix rewires on M2 to M4, below the
frozen V4: the count registers' QN nets, the busy register's buffer tree and
the inputs of the two gate levels before the response registers (210 nets).
A base built without them made a fix that missed setup by 27.9 ps and
changed a V4 via (reset run 2).

10.9 Size
---------

The measured sizes with the spares are listed below beside release 1.2,
counted as in section 1.2.

==================================  ===========  ===========  ===========
Figure                              Release 1.2  Base, 1.3    Fix, 1.3
==================================  ===========  ===========  ===========
top cells, finished                 61,552       63,716       63,716
cluster cells, finished             338,452      340,616      340,616
spare groups                        0            117          117
spare cells                         0            1,638        1,638
spare cells used                    n/a          0            21 in 8 groups
groups left free                    n/a          117          109
``CYCLES`` incrementer class, SS    +87.3 ps     +88.0 ps     +16.8 ps
==================================  ===========  ===========  ===========

The release 1.2 column is grade run 2, the base column spare run 1 and the
fix column fix run 1. The cluster counts add the four tiles of release 1.2
(69,225 cells each).

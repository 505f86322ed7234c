.. ============================================================================
.. eco_1_cycles.rst : release 1.1 ECO on the routed cluster
.. ============================================================================

ECO run 1: CYCLES register and ID revision 2
============================================

Change
------

Release 1.1 adds the read-only ``CYCLES`` register at 0x18 and reads ``ID`` as
0x49524302 (interface specification, sections 5.2 and 5.3). The change was
made on the routed cluster of release 1.0.1 (``build/irc_cluster/6_final.odb``,
rebuilt by ``make`` from the frozen scripts), with the tiles untouched, as
level ``irc_cluster_eco1`` (plan, section 8). The RTL, bench and model changes
are the patches in ``eco/irc_cluster_eco1/``.

Finding the changed logic
-------------------------

The first patch compared the released and the patched synthesis by the
structure of each register's fan-in cone, with cell sizes and threshold
flavors ignored. It found 8,301 changed endpoints, because synthesis had
restructured and remapped logic all over the top for a change in one module.
The patch generator now compares function instead: both netlists are
simulated on the same 262,144 random patterns, each register output, port and
macro output drawn from its own name. A first run with 8,192 patterns found
only 14 of the 32 ``req_wdata`` registers, whose load enable changes only for
a read of 0x18 (about one pattern in 8,000), so the count was raised. The
report of ``scripts/eco/netlist_patch.py``::

   changed endpoints   140
   new registers       33
   disconnected pins   74
   removed cells       226
   copied cells        464
   new nets            497

The 140 endpoints are the data inputs of 74 released registers and the data
and clock inputs of the 33 new ones. Every changed register lies in the ring
node and the core register file, as the RTL patch implies.

Layout
------

The ECO stage (``flow/irc_cluster_eco1/eco.tcl``) ran in 25 s at 8 threads.
Its first version also repaired on global-route estimates before the detailed
route. That repair inserted 1,658 cells into released paths that sign-off had
passed, because the estimates read the routed paths differently, so it was
removed and repair runs only on extracted parasitics after the route, as in the
released final stage. The figures of the kept run are listed below.

==========================================  =========================================
Step                                        Result
==========================================  =========================================
released cells locked and kept from         49,821 placed cells (tiles, macros, taps
resizing                                    and fixed trunk cells were already fixed)
new cells legalized                         mean move 1.22 um from their seeds,
                                            largest 52.2 um (19 cells moved over 12
                                            rows, the register file's rows are full)
clock of the 32 ``CYCLES`` registers        ``eco1_clock_buffer_0``, a copy of leaf
                                            ``clkbuf_leaf_9_clk_top_1_out``
clock of ``req_index[3]``                   leaf net ``clknet_leaf_1_ring_clk``
scan                                        32 registers ahead of ``u_ring.u_regs.ack``
                                            in chain 32, one ahead of
                                            ``u_ring.u_node.command_addr_q[0]`` in 35
nets whose wires were released              433 before the route
detailed route                              0 violations after three passes
repair on extracted parasitics              round 1 setup -0.47 ps, round 2 +6.45 ps,
                                            hold +8.40 ps (flow extraction), 14 cells
router check and DRC check                  0 faults, 0 violations
==========================================  =========================================

The clock arrivals of the new registers at SS, read in a layout tool session
on the ECO database and its parasitics with the func constraints, are
519.6 to 520.1 ps for ``cycles[0]`` and ``cycles[31]``, against 517.7 and
517.8 ps for their neighbours ``ack`` and ``ack_rdata[5]``, and 176.8 ps for
``req_index[3]`` against 178.4 ps for ``req_index[2]``. The cluster's
insertion delay and skew are unchanged (534.4 and 70.2 ps, target checks).

The incremental global route warns that the stored guides of the released
database overflow their edges by about 2,100 tracks. Only the changed nets are
routed again, and the detailed route ends clean.

The sign-off command's frozen check compares the ECO layout with the released
DEF. Ports, pins, pin order, outline, the M8 and M9 wires and vias, and the
placement of every released cell are unchanged. The 226 removed cells and the
34 clock tree additions (33 registers and one buffer) stand under ``except``,
written from the patch by ``scripts/eco/frozen_except.py`` and checked by
``make eco-frozen-check``, which was seen to fail on a list with one name
removed. Its figures: 512 cells added, 226 removed, 0 resized, 0 moved, 1,230
nets rerouted.

Equivalence and function
------------------------

``make equiv-irc_cluster_eco1`` proved the ECO netlist equivalent to the
patched RTL in 10 s (EQUIVALENT, exit 0). The patched bench passes all nine
runs in the sign-off command, the new ``cycles`` run included, with
``fp32_products_per_cycle`` 32.000 at the ports and
``fp32_products_per_cycle_from_cycles`` 32.000 from two ``CYCLES`` totals of
2,070 and 4,118. Coverage is 99.93% of lines and 99.83% of branches, and the
mutants are 28 of 30 and 19 of 20, the survivors being those of release 1.0.1.

A later bench patch adds the exact relation of section 5.3: with the stream
offered ahead of the ``OP`` write, each operation's total must equal its port
window plus a fixed excess (PANEL32 4, RESID 5, LOAD 8 or 10, UPDATE 15),
checked 14 times over every operation type at two lengths. Counters that
start at one or miss the first busy cycle now fail it (for example ``CYCLES
2071, expected window 2066 plus 4 = 2070``), as does a script whose excess is
off by one.

Each new check of the bench was seen to fail on a faulty copy of the patched
RTL (ID left at revision 1, a write to 0x18 accepted, no clear on an ``OP``
write, counting while idle, no reset, clear on a refused ``OP`` write, a stall,
one extra cycle in 2,048, 0x19 to 0x1F read as ``CYCLES``, a count that jumps
back, a stall during a ring reset, no ERR during a core reset, a 16-bit
counter). Before the exact relation, one fault was not caught: a count off by the same
one or two cycles in every operation. The highest count that the bench reaches is 66,569, so bits 17 to 31 and the wrap
at 2^32 are not exercised.

Results
-------

The figures of the released cluster (sign-off run 6) and of the ECO level are
listed below.

==========================  ==================  ==================  ========================
Figure                      release 1.0.1       ECO level           run
==========================  ==================  ==================  ========================
setup, func, SS             +22.5 ps            +19.2 ps            sign-off runs 6 and 7
hold, func, SS              +25.9 ps            +27.5 ps            sign-off runs 6 and 7
setup, func, FF             +194.6 ps           +194.8 ps           sign-off runs 6 and 7
hold, func, FF              +8.2 ps             +8.1 ps             sign-off runs 6 and 7
setup, shift, SS            +147.1 ps           +131.9 ps           sign-off runs 6 and 7
hold, shift, SS             +25.9 ps            +27.5 ps            sign-off runs 6 and 7
setup, shift, FF            +455.6 ps           +452.9 ps           sign-off runs 6 and 7
hold, shift, FF             +8.2 ps             +8.1 ps             sign-off runs 6 and 7
flat, func SS / FF          +13.7 / +6.1 ps     +6.3 / +6.1 ps      target checks
flat, shift SS / FF         +136.5 / +6.1 ps    +125.5 / +6.1 ps    target checks
insertion, skew             534.4, 70.2 ps      534.4, 70.2 ps      target checks
power (workload, TT)        672.4 mW            672.2 mW            sign-off runs 6 and 7
static drop, sign-off       3.33% / 4.12%       3.33% / 4.12%       sign-off runs 6 and 7
static drop, own check      1.21% / 1.36%       1.21% / 1.36%       target checks
wire length                 671,458 um          675,937 um          sign-off runs 6 and 7
top cells, finished         62,360              62,646              frozen check
==========================  ==================  ==================  ========================

The new worst setup path at SS is the ``CYCLES`` incrementer, from
``cycles[0]`` to ``cycles[31]`` (+19.2 ps). The released worst path, in the
update adder, keeps its +22.5 ps. In shift mode the worst path now runs from
``rst_n`` through the reset bypass into the new read multiplexer of
``ack_rdata[25]`` (+131.9 ps). The workload of the ECO's bench adds two
PANEL32 operations for the sustained rate from ``CYCLES``, so its power
window is 10.2 us against 4.2 us and the two power figures are averages over
different runs of the same kind of work.

Not checked
-----------

The bench exercises the counter only to bit 16, and the exact relation holds
only for streams offered ahead without gaps. The random
comparison of the two syntheses is not a proof; the equivalence check of the
ECO netlist against the patched RTL is.

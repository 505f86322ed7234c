.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

===========================
Design review of the plan
===========================

1. Result
=========

The plan was reviewed against the requirements by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards. Each finding
below has the failing case, its severity, the fix now in the specification (or
the reason for none) and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

The first round's findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - Residual last column with L = 15: one credit stall makes an even row's
       read meet an even row's write-back on one single-port macro, and the
       clash repeats. Any odd gap shorter than L collides.
     - serious
     - The last column writes nothing back. After any gap, issue resumes only
       once the lane pipeline has drained.
     - ``backpressure``: ``res_ready`` dropped for 1, 3 and about L-2 cycles in a
       last column, odd ``pnl_valid`` gaps between FP64 panels. RTL assertion:
       no macro sees a read and a write in one cycle. ``tile_mixed`` (tile
       bench): the sweep of pauses at panel boundaries listed under R1.
   * - O2, L3, B4
     - x words 0 to 511 in one 256x128 macro: a 4-word beat needs two writes to
       one single-port macro in a cycle, and an update two reads and two writes.
     - serious
     - x and b rows alternate between their two macros by row bit 0. Two FP64
       adders with odd latency. The b copy is paced at 4 words every 2 cycles.
     - ``vecload``: back-to-back loads and updates over all 1,024 indices, with
       the measured beats per cycle printed. RTL assertion on macro port
       conflicts in the store.
   * - O4
     - Products 2^20, -2^20 and 2^-40: an aligned 48-bit window loses the small
       term, and an exact 8-term sum needs about 560 bits.
     - moderate
     - The reduction is defined as a fixed window with three guard bits and a
       jammed sticky bit, rounded once (interface, section 3.3). The model
       follows it bit for bit.
     - ``special``: full cancellation and wide exponent spreads against the
       model. Unit test of the reduction against an independent implementation.
   * - O5
     - A solve vector loaded into b also overwrote the tiles' b copies, so the
       next residual used the wrong b.
     - moderate
     - LOAD has a target field, and only target 2 writes the b copies.
     - ``resid``: residual, load into the b store alone, residual again, both
       against the model.
   * - L1
     - ``res_ready`` low for 400 cycles in tile 0's last column: tile 1 then fills
       entries that tile 0's credits also counted, and rows are lost.
     - serious
     - Credits count FIFO entries and never add up to more than the depth: 32 per
       lane in PANEL32, 8 per tile in RESID.
     - ``backpressure``: ``res_ready`` low 400 cycles in PANEL32 and across two
       tiles' last columns. Every result checked, none lost or repeated.
   * - L2
     - Without a frame marker, a ring reset mid-frame makes the next node parse
       data as a header. A toggle request that a reset clears repeats the last
       write.
     - serious
     - ``sof`` marks frame starts. A node drops a cut frame and ignores flits
       until the next ``sof`` after its reset. Core requests use a four-phase
       level handshake.
     - ``reset``: ``ring_rst_n`` asserted and released mid-frame, an access in
       the first ring cycle after the reset, ``rst_n`` alone during a ring write,
       each against the model's register state.
   * - L4
     - The macro model drives X after a cycle without enable, so a frozen read
       stage that drops ``ce_in`` writes back a corrupted residual.
     - moderate
     - A stalled read stage keeps its address and the macro enabled. The
       project's macro models drive X after a cycle without enable.
     - The stall runs of O1 and L1 with the project's macro models, and the
       four-state reset simulation.
   * - L5
     - A divergent solve gives NaN rows, a floating-point maximum ignores NaN,
       and the converged flag is set.
     - moderate
     - ``|r|`` is compared as a 63-bit integer, so NaN ranks above infinity.
       Converged is never set when the maximum's exponent is all ones.
     - ``special``: infinity and NaN in A and x, max-norm and converged against
       the model.
   * - B1
     - The SRAM views ask 50 ps of hold at every corner. With macros late in the
       skew window each input is about 80 ps short at FF, which needs about
       7,300 buffers a tile.
     - serious
     - Macro clock pins at the early end of the tile's skew window. Hold padding
       before the fork of the write bus and outside the pin channels.
     - Routed tile runs with the hold-buffer count and channel density in runs/,
       the skew script's macro offset, and sign-off hold at FF.
   * - B2
     - A top register at each tile feeding the tile's port register, with
       120 ps of cluster skew, needs 134 ps of hold delay at FF.
     - moderate
     - No per-tile top register on the spine. Top registers that drive tile pins
       stay within 40 ps of the tile's port registers. The tile's SDC has a
       40 ps minimum input delay.
     - Flat timing across the hierarchy at FF and SS on the spine, ``pw_`` and
       ``cmd_`` paths, and the skew script.
   * - B3
     - Tile 3's clock pin is about 548 um from the south-west corner. An RVT
       trunk on M5 gives 687 ps of insertion against the 650 ps limit.
     - moderate
     - LVT trunk buffers on M6 and M7 with a non-default rule. Budget 260 ps in
       the top and 340 ps in the tile.
     - The insertion-delay script on the routed cluster, flat, per tile and for
       the top's sinks at SS with derates.

2. Second round
===============

A second reading of the plan found four more cases. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With L = 9, a credit stall early in the last column makes row 3's read
       fall on the same macro as row 123's write-back of the previous column.
     - serious
     - The last column starts only once the previous column's write-backs have
       drained. This costs about L cycles once per residual pass.
     - ``backpressure``: ``res_ready`` dropped early in a last column. RTL
       assertion on read and write in one cycle. ``tile_mixed`` (tile bench):
       issue paused at 63 panel boundaries for 0 to 20 cycles by late vector
       words, late panel rows and held credits, every residual checked against
       the model. A credit stall alone cannot restart issue before the last
       write-back, since a credit returns only after a result, so the sweep of
       pauses is what shows the rule: without it every odd pause of 1 to 11
       cycles corrupts a residual.
   * - R2
     - Two tiles' residual beats interleave on the result stream after a long
       backpressure, and nothing identifies their rows.
     - serious
     - Each tile's quarter of the FIFO is its own queue. All 128 beats of tile 0
       go first, then tiles 1, 2 and 3 (interface, section 4.2).
     - ``backpressure``: ``res_ready`` low across two tiles' last columns, order
       checked against the model.
   * - R3
     - A gap in the update stream lets a beat start in an odd cycle, so an x read
       meets a write-back on one macro.
     - serious
     - A free-running two-cycle phase. Beats start only in phase 0, reads are in
       phase 0 and write-backs in phase 1.
     - ``vecload``: updates with ``pnl_valid`` gaps of odd and even length. RTL
       assertion on macro conflicts in the update.
   * - R4
     - A short core reset clears the acknowledge before the ring side sees it.
       The core then takes the still-high request as new and repeats it.
     - serious
     - After a core reset, the core waits for its request synchronizer to fill,
       answers a request that is still high with ERR and no effect, and takes a
       new request only after seeing it low.
     - ``pulse_write``: core reset pulses of 300 ps to five ``clk`` periods
       against ``OP`` and ``THRESH_LO`` writes across the window of interface
       section 6. ERR must leave the register and the operation untouched,
       a normal answer must show the effect exactly once, and the outcome
       must be the one that the window fixes outside it. Fix: H1 below.

3. Changes after the review
===========================

The floorplan and clock changes that followed from runs and from the target
checks were worked through in the same way. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - A 92 um band with the 84 um store macros in one column: 1,620 nets cross
       the column against 1,586 tracks, and global routing overflows.
     - serious
     - The band is 104 um (2,264 tracks, 72% used). The cluster became
       1.39:1, which F3 corrects.
     - Cluster run 1 (routability at placement), cluster run 4 (routed, no
       overflow).
   * - F2
     - The planned 210 x 123 um tile holds the measured netlist at 69.8%, above
       the 63% target.
     - moderate
     - The outline is 236 x 123 um from the placed cell area and a 2% margin
       (62.3% placed).
     - Tile run 1, and the floorplan check on every placed tile.
   * - F3
     - The 236 x 123 um tile gives a 496 x 358 um cluster, 1.39:1, against the
       required rectangle of about 1.3:1. The accelerator's cluster slots have
       the required shape, so a wider cluster does not fit them.
     - serious
     - The tile is reshaped at the same area from the cluster's aspect ratio:
       227 x 127.71 um (28,990 um2), cluster 478 x 367.42 um, 1.301:1. The
       645 tile pins use 42% of the M5 slots of the narrower centre, and the
       macro columns keep 14.3 um above their top row.
     - The floorplan check's aspect item (1.25 to 1.35) on every placed and
       routed cluster, seen failing on a cluster 20 um wider; the outline run
       record.
   * - F4
     - The top hung each store macro's clock on one BUFx4 beside the nearest
       leaf. The registers that feed the stores hang on later leaves, so one b
       store macro was clocked 36 ps after them, against its 50 ps hold time.
     - moderate
     - Each macro clock buffer, at both levels, is chosen from the timing at
       the clock tree stage for a 20 ps lead. The clock check fails a macro
       clocked after the mean of its registers or more than 40 ps ahead.
     - The clock check's macro items on both levels, seen failing on the
       earlier layout and on a tile with one macro clock buffer moved away.
   * - F5
     - The top's insertion share of 260 ps is short of the routed trunk, which
       reached the tile clock pins in 272 to 276 ps (outline run 1) and 260 to
       261 ps in the release layout, although the total of 505 to 519 ps
       meets the 650 ps limit.
     - minor
     - The top's share is 300 ps, with the tile's 340 ps within the limit.
     - The clock check's insertion item (flat, clock pin to every flop and
       macro) and its tile clock pin figures.
   * - F6
     - Both levels held ``scan_en`` by case analysis in both modes, so the
       enable tree to every scan flop was timed in no mode.
     - moderate
     - In shift mode ``scan_en`` is an input with its 3.0 ns budget at both
       levels, and the tile's timing views keep its arcs. Only the ring
       chain's 140 enable pins stay held in shift mode, because from the
       ``clk``-timed port they cross into ``ring_clk``, and a crossing is
       bounded to one core period.
     - Sign-off slack in shift mode at SS and FF, both levels; the scan enable
       run record.

4. Spare cells and the metal-only fix
=====================================

The spare cells of the rebuilt grade cluster and the metal-only fix of
release 1.3 (``irc_cluster_1250_eco2``, ``CYCLES`` held at 0xFFFFFFFF) were
worked through in the same way. The findings are listed below. Each cover
names its test or run and, where it has run, what it gave.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The count reaches 0xFFFFFFFF only after 4.29e9 busy cycles, about
       4,096 times the longest operation, so no RTL or netlist run reaches
       saturation. A mutant that drops the hold term, or compares with
       0xFFFFFFFE, passes every run, and the hold branch is never covered.
     - serious
     - The bench presets the counter near the limit by a deposit on its
       registers, in RTL and in netlist runs. The model takes the same
       preset.
     - Directed saturation run from 0xFFFFFFF0 (``make checks-saturation``)
       on the RTL, the synthesized netlist and the fix netlist. It steps to
       0xFFFFFFFF, holds while busy, leaves 0xFFFFFFFF by an accepted ``OP``
       write and by a core reset, and reads in the saturating cycle.
       Coverage of the hold branch. Mutants of the new condition (``make
       checks-saturation-mutants``). The formal proof (``make
       formal-cycles``). The run passes on all three designs, all 11 of its
       own mutants are caught and the hold branch is covered (saturation
       run 1, fix run 1). The stop at all ones is proved from any count
       (formal run 2).
   * - S2
     - The spares were kept out of repair by dont_touch, the spare flops
       included. A dont_touch flop stops the clock tree builder, so the base
       never reaches a clock tree.
     - serious
     - Only the spare gates and tie cells are dont_touch. The spare flops
       are left free.
     - The base built through the clock tree with the spare flops among the
       tree's sinks. The skew and insertion checks on the rebuilt base
       (``make checks-grade``). The base reached its clock tree with every
       spare flop among the sinks (spare run 1). ``make checks-grade`` passes
       on the base with 534.7 ps of insertion and 92.9 ps of skew across the
       cluster, within 650 and 120 ps (sign-off run 10). No spare flop sets
       either end of the skew: the spare flops are clocked at 470.4 to
       515.7 ps, inside the functional sinks' 441.8 to 534.7 ps (clock
       run 1).
   * - S3
     - Every register has only a QN output. Four-input ANDs on the QN pins
       assert all ones at a count of 0, so the counter never leaves 0 and
       equivalence fails. The spare group also had no OR gate for the
       ``ID`` bit.
     - moderate
     - The detect reads the QN pins low through four-input NOR gates. Bits
       whose QN net is wired above M4 are read at the existing inverters on
       QN through a NAND4. Each group holds OR2, NAND4 and NOR4 gates.
     - Equivalence of the fix netlist with the patched RTL (``make
       equiv-irc_cluster_1250_eco2`` and the sign-off command's equivalence
       check). The directed saturation run of S1 on the fix netlist. The fix
       netlist is proved equivalent in 9 s, and the saturation run passes on
       it (fix run 1). In the sign-off command the fix's final netlist
       equals its synthesized netlist and that netlist equals the patched
       RTL, 6 of 6 items each (sign-off run 10).
   * - S4
     - Spares at 2% of the cells give 60 to 103 groups, and every register
       within 15 um of a group gives 93 to 187. The two rules gave
       different counts, and each range depends on the count base used.
     - minor
     - About 100 groups on a 20 um grid, about 1,400 cells, about 2% of the
       top's 61,552 finished cells. Every top register lies within about
       15 um of a group in a straight line.
     - The base's spare report: group count, pitch, the largest distance
       from a top register to its nearest group, spare cells by type and
       chain lengths. It reads 117 groups at a 20 um pitch (1,638 cells,
       2.66%) and 14.2 um at most, with no register beyond 15 um (spare
       run 1).
   * - S5
     - The incrementer's margin was quoted from grade run 1 (+61.9 ps),
       where the finished grade is grade run 2 (+87.3 ps). The detect's taps
       add about 10 to 30 ps at SS to the count nets.
     - minor
     - Grade run 2's figure is quoted. The slack is read again on the
       rebuilt base with the taps counted.
     - Path classes at SS of the rebuilt base and of the fix level (``make
       path-classes-LEVEL-STAGE``), the ``CYCLES`` class before and after
       the fix. The class reads +88.0 ps on the base and +16.8 ps on the fix
       (spare run 1, fix run 1).

5. Reset handshake
==================

The core reset and the ring handshake were reviewed again after three faults
were found in simulation of the delivered cluster levels, and the fix was
worked through the same cases at the ring and core clocks of both grades.
After a fourth fault (H5), the ring reset's side of the handshake was worked
through once more, at clock ratios from a ``clk`` ten times slower than
``ring_clk`` to one much faster, with the two resets in every order.
The findings are listed below. The ``pulse_*`` and ``reset_edge`` runs belong
to the benches of ``irc_cluster_eco1``, ``irc_cluster_1250`` and
``irc_cluster_1250_eco2``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - The node raises a request on a view of ``core_ready`` from before a
       short core reset. The core's three-cycle fill ends before the request
       arrives, so the core takes the write, while the node sees the reset
       and answers ERR without waiting for the acknowledge. The write takes
       effect and the response says ERR.
     - serious
     - The core side's handshake no longer has the core reset, so it answers
       every request, also in reset, and the answer is decided once as it
       takes the request: ERR with no effect while the core is in reset.
       The node waits for the acknowledge and never decides on
       ``core_ready``, which is kept for ``RING_STATUS[1]`` only. No fill
       count is left, so no clock ratio enters.
     - ``pulse_write`` (251 points). Before the fix 53 checks fail in it,
       among them ERR with the written value read back.
   * - H2
     - A core reset clears the acknowledge while the node may still copy the
       response, and the fill then writes an ERR response on top of it. In
       silicon each of the 33 copying flops can resolve on its own.
     - serious
     - The response registers are written only at the edge at which the
       core takes a request, which follows the ring side's sight of the
       previous acknowledge low, and a core reset leaves them and the
       acknowledge as they are.
     - RTL assertion ``response_stable`` in ``irc_ring``: the response may
       change only at a ``clk`` edge with ``ack`` and the node's two
       synchronizer samples of it low. ``pulse_read``: 300 and 1,800 ps
       core resets at 96 offsets from 3 to 8 ns after a read's third flit.
       The assertion fires on the design before the fix.
   * - H3
     - ``pnl_ready``, ``res_valid`` and ``ring_out_valid`` come from
       registers with a synchronous clear, so they are still high at the
       first clock edge after their reset pin falls, and a transfer is made
       while the logic is in reset.
     - serious
     - The three outputs are gated with their domain's synchronized reset,
       which asserts as the pin falls.
     - ``reset_edge``: each reset pin falls at five offsets between clock
       edges while the handshake is high. The outputs must be low 1 ps
       later and at the next edge, and no beat or flit may pass.
   * - H4
     - Worked through the fix: with the core side's handshake reset from
       the raw ring reset, a ring reset shorter than a ``ring_clk`` cycle
       could release it before the node clears its request, so the core
       side would take a request from before the reset a second time.
     - serious
     - The core side takes the ring side's synchronized reset through its
       own two-stage synchronizer, so it leaves reset two to four ``clk``
       cycles after the node, which has cleared its request by then.
     - The ``reset_edge`` run's ring reset sweep, whose pulses of 600 and
       2,500 ps are shorter than a ``clk`` and a ``ring_clk`` cycle, during
       ``OP`` writes that the core takes.
   * - H5
     - The ring reset clears the core side's acknowledge, while the request
       that the core has taken is still seen high for up to one
       ``ring_clk`` cycle and two ``clk`` cycles. The core takes it again at
       every ``clk`` edge of that time, and an ``OP`` write of a LOAD that
       ends within it is accepted a second time, so a second LOAD takes the
       beats of the host's next operation.
     - serious
     - The ring reset sets the acknowledge, and it falls only once the core,
       out of that reset, sees the request low. The core can take a request
       at its first edge in the ring reset, once, and at no later edge.
     - The bench's ring reset sweep over ``OP`` writes of LOADs of one and
       two beats, which fails on the design before the fix. The ``once``
       and ``accept`` proofs of ``make formal-cycles`` with the handshake
       reset free, and the two-clock proof ``make formal-handshake``, each
       with a fault run on the earlier acknowledge.
   * - H6
     - Worked through the fix at a ``clk`` slower than ``ring_clk``: the edge
       that sets the acknowledge can come after the node has left its
       reset, and the node's synchronizer can still show a low from before
       the reset. The node then raises its next request, takes the core's
       reset acknowledge for that request's acknowledge and answers it with
       the old response, and the request is never taken.
     - serious
     - The acknowledge that the node sees is also raised by the core side's
       handshake reset itself, which asserts as the ring reset pin falls.
       After its own reset the node raises no request until it has seen
       the acknowledge high and then low.
     - The node proof of ``make formal-cycles`` (``wait_ack``, with the
       ``node_no_wait`` fault run). The two-clock proof models ideal
       synchronizers, so the raised acknowledge rests on the reasoning of
       interface section 6 alone.
   * - H7
     - With ``test_mode`` high the synchronizers are bypassed, so a ring
       reset pulse that spans a ``clk`` edge but no ``ring_clk`` edge sets
       the acknowledge without resetting the node, which takes it for the
       acknowledge of a waiting request.
     - moderate
     - None in the logic, because ``test_mode`` serves the tester alone. The
       interface specification states that section 6 holds with
       ``test_mode`` low.
     - None.
   * - H8
     - A response that the node has started when the ring reset asserts is
       cut after one or two flits, although section 6 said that no response
       is sent.
     - minor
     - The specification states that a started response can be cut and that
       the next node drops it as a cut frame.
     - The cut-frame runs of the bench (``ring``).

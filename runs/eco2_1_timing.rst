.. ============================================================================
.. eco2_1_timing.rst : metal-only fix of revision 3 on the spares
.. ============================================================================

Fix run 1: revision 3 as a metal-only fix
=========================================

1. Change
---------

Revision 3 stops ``CYCLES`` at 0xFFFFFFFF until the next accepted ``OP``
write or core reset and reads ``ID`` as 0x49524303 (interface
specification, sections 5.2 and 5.3). It is made on the base of spare run 1
as the level ``irc_cluster_1250_eco2`` (cluster plan, section 10). The fix
may add, remove, move or resize no cell, and may change wiring only on M1 to
M4 and V1 to V3.

2. Flow
-------

``scripts/eco/spare_map.py`` maps the change by rules over the base netlist
and DEF. It writes the mapping as Tcl that can be read line by line (one
connection, output or moved pin a line), the list of changed nets and a
report. ``flow/irc_cluster_1250_eco2/edit.tcl`` makes the connections on the
base database and takes the wires off the changed nets. ``route.tcl`` starts
a session of its own from the edited DEF, turns every other net into a
special net whose wires are fixed shapes, and routes the changed nets on M2
to M4 (global and detailed route, antenna repair off, since the fix may add
no cell). ``scripts/eco/splice_nets.py`` puts their routing into the edited
DEF, and ``final.tcl`` checks placement, wiring, router DRC and antennas,
times the result and saves it. The stage took 16 s and printed::

   Fix: 64 nets changed, wires of 43 taken off
   Fix: 52024 nets held with 1078286 shapes
   splice: 64 changed nets routed into build/irc_cluster_1250_eco2/spliced.def

The other 21 changed nets are new and had no wires. The router laid
1,203 um of new wire (M2 166 um, M3 589 um, M4 446 um) and 1,230 vias, with 0
violations. The final stage's DRC check and antenna check found none.

3. Mapping
----------

The base netlist sets the rules of the mapping. Every register has only a QN
output. The synthesized counter takes ``busy`` as a buffered QN of
``u_ctrl.busy`` (``net11181`` in this base, polarity busy_n), both as the
carry chain's entry (``_61051_/B``, an OR3 at the start of the chain of the
low count bits) and as per-bit selects on 6 other pins. Six other loads (the
``OP`` write lock, the ``STATUS`` read and the control's own logic) keep
``busy`` as it is. The QN nets of count bits 5, 12 and 17 are wired on M5
through V4, which the fix must not touch, so those bits are tapped at the
existing inverters on QN (Q polarity), and bit 13 fills the fourth input of
their NAND4. The mapping report reads, in part::

   Spare cells used: 21 in 8 groups
   spare_g030_nand4  NAND4 of Q bits 5 12 17 13
   spare_g030_ao21  AO21 of the detect and net11181 into eco2_chain_enable_n
   spare_g031_ao21  AO21 of the detect and net11181 into eco2_count_enable_n
     carry chain entry _61051_/B, 6 other counter pins
     busy kept at _62427_/A1 _62427_/A2 _60974_/B _61062_/A _52289_/C _60655_/B1
   spare_g030_or2  OR2 of _33837_ and net10172 into _60532_/A1
   Count taps on QN: 28, on Q: 4 (5 12 17 13)
   Nets wired again: 64

The spares taken from each group are listed below. Group 30 is the hub,
nearest the chain's entry.

=====  ==================================  ====================================================
Group  Four-input gate on the count        Other cells
=====  ==================================  ====================================================
g005   NOR4 of QN bits 31, 14, 30, 3       INVx4 drives the term to the hub
g006   NOR4 of QN bits 29, 28, 27, 6       INVx4 drives the term to the hub
g029   NOR4 of QN bits 0, 1, 2, 4          INVx4 drives the term to the hub
g007   NOR4 of QN bits 24, 23, 26, 22      BUFx4 drives the term to g031
g053   NOR4 of QN bits 9, 11, 15, 8        BUFx4 drives the term to g031
g054   NOR4 of QN bits 7, 19, 10, 20       BUFx4 drives the term to g031
g031   NOR4 of QN bits 21, 18, 25, 16      NAND4 of four terms and INVx4 (``eco2_ones_b``),
                                           AO21 into the 6 other counter pins
g030   NAND4 of Q bits 5, 12, 17, 13       NOR4 of the Q term and three terms
                                           (``eco2_ones_a``), BUFx4 of it to g031, AO21 into
                                           the chain's entry, OR2 for ``ID`` bit 0
=====  ==================================  ====================================================

Both AO21 cells compute busy_n OR (``eco2_ones_a`` AND ``eco2_ones_b``). For
``ID`` bit 0 the OR2 joins the bit's read value (``_33837_``) with the ID
read select of address 0x00 (``net10172``, the AND of node access, read and
address 0x00 that already feeds the ID's one bits), in front of the AO32
that loads ``response_data_q[0]``.

The 64 changed nets are the 32 count taps, the ``busy`` net, the ID value
and select nets, the tie nets of the eight groups and the 21 new nets.

4. Timing
---------

The detect ends at the counter's enable pins, and the enable enters the carry
chain at its entry, so the detect's delay adds to the chain's. The chain's
entry needs the gated enable about 870 ps after the clock edge, which leaves
the detect about 265 ps from a count register's QN (cluster plan, section
10.8). Five mappings were timed at SS with the flow's extraction. In each of
the first four the worst path ran from a count register through the detect
and the carry chain to a low count bit.

=======  ====================================================  =========  ==========================================
Attempt  Mapping                                               Setup, SS  Worst path
=======  ====================================================  =========  ==========================================
1        two-level detect (7 NOR4, NAND4 and INV for the Q     -434.7 ps  NOR4xp25 into 10.5 fF 238 ps, NAND4xp25
         quad, two NAND4, NOR2, OR2 into all 7 counter                    221 ps, NOR2xp33 158 ps, then 367 ps of
         pins), groups nearest each quad                                  carry chain
2        each partial term leaves its group on that group's    -25.0 ps   QN of ``cycles[19]`` 126 ps into 11.2 fF,
         BUFx4, last stages in the hub                                    second NAND4 40 um from its inputs
3        groups take their quads farthest first, so no tap     -16.9 ps   a count register through the detect and
         runs past a nearer group, and the hub's AO21 is a                the carry chain to a low count bit
         separate OR for the chain's entry
4        three-level detect ending in AO21, INVx4 drivers,     -16.5 ps   the hub's NOR4 drove both AO21 cells,
         NOR4 at the hub                                                  5.5 fF, 134 ps
5, kept  the hub's BUFx4 carries the hub's term to the other   +16.8 ps   met
         AO21
=======  ====================================================  =========  ==========================================

The worst ``CYCLES`` path of the kept mapping is listed below, as the final
stage's report at SS times it.

========================================================  =========
Point                                                     Time (ps)
========================================================  =========
clock at ``cycles[8]``                                    490.6
``cycles[8]`` QN, 7 loads, 10.1 fF                        609.9
``spare_g053_nor4`` output                                654.7
``spare_g053_buf4`` output                                707.4
``spare_g031_nand4`` output                               757.7
``spare_g031_inv4`` output                                777.6
``spare_g030_ao21`` output                                810.2
``_61051_`` (chain entry, OR3) output                     879.5
``cycles[10]`` D                                          1,213.5
required (800 ps, 429.8 ps capture clock, 25 ps           1,230.3
uncertainty, 49.2 ps reconvergence, 23.7 ps setup)
========================================================  =========

The detect takes 200 ps from QN to the chain's entry. The chain to
``cycles[10]`` takes 403 ps, more than the 360 ps of the budget, so this path
had 217 ps for the detect and kept 16.8 ps.

5. Results
----------

The figures of the base (spare run 1) and of the fix are listed below.

===========================================  ==========================  ==========================
Figure                                       Base                        Fix
===========================================  ==========================  ==========================
``CYCLES`` incrementer class, SS             +88.0 ps (``cycles[2]`` to  +16.8 ps (``cycles[8]`` to
                                             ``cycles[31]``)             ``cycles[10]``)
hold of the count endpoints, FF              +36.8 ps                    +44.1 ps
``ID`` bit 0 setup, SS / hold, FF            not read                    +512.0 / +49.7 ps
cells, taps included                         63,716                      63,716
cells added, removed, moved, resized         n/a                         0, 0, 0, 0
nets that differ from the base               n/a                         64
new wire, vias                               n/a                         1,203 um, 1,230
router violations, DRC, antennas             0, 0, 0                     0, 0, 0
free spare groups, cells                     117, 1,638                  109, 1,617
equivalence with the RTL                     proved, 10 s                proved against the patched
                                                                         RTL, 9 s
sign-off (sign-off run 10)                   SIGNOFF OPEN (ir)           SIGNOFF OPEN (ir)
===========================================  ==========================  ==========================

The class figures come from ``make path-classes-irc_cluster_1250-6_final``
and ``make path-classes-irc_cluster_1250_eco2-6_final``. A comparison of the
two final DEF files finds the components (cells, places, fill) and the
special nets identical and 64 nets different. The differing wiring lies on
M1, M2, M3 and M4 and on V1 (VIA12), V2 and V3, seven masks, and V4 and
every layer above it are unchanged. The new wires use no M1, so M1 differs
only where the old wires of the changed nets were taken off.

6. Function
-----------

``make equiv-irc_cluster_1250_eco2`` proved the fix netlist equivalent to
the patched RTL in 9 s. The directed saturation run passes on the patched
RTL, its synthesized netlist and the fix netlist, each with 100 reads
checked against the revision 3 model::

   CHECK saturation_rtl PASS 0 100
   CHECK saturation_synth PASS 0 100
   CHECK saturation_final PASS 0 100

The run also reads ``ID`` against the model, so the fix netlist returns
0x49524303. CI's gate of the fix (``make ci-eco2-gate``) passes with the
placement legal, 0 open routed nets and 0 router DRC violations.

7. Not run
----------

Sign-off run 10 judged both levels later, on a build from an empty folder
whose final DEF files equal those of this run. Both end in SIGNOFF OPEN on
the drop tool item alone, with +30.5 ps of setup at SS, 706.9 mW and
3.50% and 4.33% of drop in the command's model. Its goals read 0 cells
added, removed, moved and resized and 64 nets rerouted, as the DEF
comparison above, and its frozen check finds 0 changes in all 17 items.
The grade's target checks pass on both layouts in the same run. Its
hand-off delivered the fix's views, and the view check failed on their
``rst_n`` setup arcs in shift mode (sign-off run 10).

The timing above is the flow's at SS and FF in func mode. Shift mode and TT
were not read here. The four mappings that missed were not kept, and their
figures come from their own flow reports.

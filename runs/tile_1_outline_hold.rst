.. ============================================================================
.. tile_1_outline_hold.rst : tile outline, scan chains and hold padding
.. ============================================================================

Tile run 1: outline and hold padding
====================================

Cause
-----

The first routed tile (run 0) stood on the estimated outline of 210 x 123 um
and placed at 69.8% utilization, against the target of 63%. The estimate
took 78,000 cells at 0.115 um2. The placed, scan-inserted netlist holds
66,284 cells (taps included) on 10,610 um2, which with 7,223 um2 of macros
needs about 232 um at the same height.

The same run added 5,223 hold buffers, twice the 2,500 of the estimate:
3,933 after the clock tree and 1,290 at global routing. The buffers were
sorted by the pin that each chain of them ends on:

=========================  ======
end of the hold chain      run 0
=========================  ======
scan input (SI)            2,931
register D                   869
logic (1 or more loads)      929
macro wd_in and addr_in      477
macro ce_in and we_in         17
in the pin channels          788
=========================  ======

Of the 2,253 scan links that carried hold buffers, 2,053 joined registers
under two different clock gates. The chains were cut from one serpentine
over the whole tile, so they stepped between the branches of the eight
clock gates and the ungated tree at random. A typical padded link at FF::

   119.0 ^ u_dot32.neg_c5[3]$_DFF_P_/CLK   (under u_fp32_gate)
   139.2 ^ u_xbar.word_v[180]$_DFF_P_/CLK  (under u_xbar.u_operand_gate)
    14.2 v hold10737/Y (BUFx2_ASAP7_75t_R)
    11.7   slack (MET)

The buffers at routing came from padding of ends that already met hold::

   [INFO RSZ-9495] 2436 endpoints meet hold too narrowly for coupling and
   variation. They are padded for up to 0.6 % of the area ...
   [INFO RSZ-0032] Inserted 1286 hold buffers.

The hold margin was set as 0.010, which the repair reads in ps, the unit of
the libraries, so the padding was not asked for by any margin of ours.

Fix
---

* The outline width is derived in the setup script from the placed cell
  area, a 2% margin on it for timing fixes still to come, the macro area
  and the core height of 121.77 um. It gives 236 x 123 um.
* Scan chains take the registers of one clock gate in a serpentine before
  they move to the next gate, in order of the gates' mean x. The chains stay
  equal (1,761 and 1,762 registers).
* Hold is repaired to a 2 ps margin only at ends that miss it
  (-hold_missed_only), after the tree, at global routing and on extracted
  parasitics.
* Each macro clock pin gets its own BUFx12f SLVT buffer, fed one level above
  the nearest leaf of the register tree.

Results
-------

=============================  ===========  ===========
figure                         run 0        run 1
=============================  ===========  ===========
outline (um)                   210 x 123    236 x 123
utilization placed / final     69.8 / 71.9  62.1 / 62.7
hold buffers                   5,223        829
  of them on scan inputs       2,931        33
  of them in the pin channels  788          100
setup WNS, extracted (ps)      +26.1        +14.3
hold WNS at FF, extracted      +5.7         +2.1
router DRC                     0            0
=============================  ===========  ===========

Sign-off (slack, clocks, electrical) then failed on two items::

   fail hold/func/FF: -0.001544 ns (at least 0),
   u_bank[7].u_unit.write_data_q[16]$_DFFE_PP_/QN to
   u_bank[7].u_unit.g_macro[0].u_sram.u_macro/wd_in[16]; 3 of 28499 endpoints miss
   fail port_buffers: 17 ports meet logic with no buffer or pad between:
   bc_data[0], bc_data[4], bc_data[5], bc_data[69], bc_data[6] and 12 more

The macro's nearest leaf lay on a branch one level deeper than that of its
write-data register, so at FF the macro was clocked 16 ps after the
register, and the 2 ps margin did not cover the 3.6 ps by which sign-off's
extraction read hold worse than the flow's. Run 2 takes both up. The clock
check of this run was cut short and gave no verdict.

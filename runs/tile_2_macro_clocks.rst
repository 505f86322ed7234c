.. ============================================================================
.. tile_2_macro_clocks.rst : macro clock lead, hold margin and input buffers
.. ============================================================================

Tile run 2: macro clock lead
============================

Cause
-----

Run 1 hung each macro clock pin on a BUFx12f SLVT buffer one level above
the nearest leaf. At SS that put the macros 9 to 20 ps ahead of the
registers that drive them, but the nearest leaf often belonged to another
branch than those registers. At FF the failing macro was clocked after its
write-data register::

   0.1185 ^ u_bank[7].u_unit.write_data_q[16]$_DFFE_PP_/CLK
   0.1321 ^ u_bank[7].u_unit.g_macro[0].u_sram.u_macro_clkbuf/Y (BUFx12f_ASAP7_75t_SL)
   0.0500   library hold time
  -0.0015   slack (VIOLATED)

The macro clock pin loads its buffer with about 25 fF, so the delay of the
buffer decides the lead. Trials on the run 1 clock tree showed the spread of
each fixed choice across the twenty macros (lead at SS, positive when the
macro is early):

======================  ===============
buffer and level        lead (ps)
======================  ===============
BUFx4 L, level 1        -37 to -21
BUFx12f SL, level 1     9 to 20
BUFx8 L, level 2        17 to 51
BUFx12f L, level 2      29 to 69
======================  ===============

Fix
---

* Every macro buffer is first hung one level above its nearest leaf. The
  mean clock arrival at the registers that start the paths into each macro
  is then taken, each choice of level and cell is timed for all macros at
  once, and each macro keeps the choice closest to a 30 ps lead.
* The hold margin is 6 ps, which covers the 3.6 ps by which sign-off's
  extraction read hold worse than the flow's in run 1.
* Every input port drives a buffer first. In run 1 seventeen bc_data inputs
  reached logic with no buffer in between after repair, which sign-off's
  electrical check refuses.

Results
-------

The choice took level 2 for every macro, BUFx12f for sixteen and BUFx8 for
four, with leads of 27.3 to 34.0 ps after the tree. On the final layout with
the flow's extraction the registers are clocked at 226 to 250 ps at SS and
the macros at 201 to 214 ps, 26 to 35 ps ahead of their registers (12 to
15 ps at FF).

=================================  ===========  ===========
figure                             run 1        run 2
=================================  ===========  ===========
utilization placed / final (%)     62.1 / 62.7  62.2 / 62.8
hold buffers                       829          135
  on scan inputs                   33           89
  on register D and logic          706          35
  on macro inputs                  90           11
  in the pin channels              100          11
input port buffers                 0            424
macro lead at SS (ps)              9 to 20      26 to 35
clock skew, flops and macros (ps)  -            49
setup WNS at SS, flow (ps)         +14.3        +26.5
hold WNS at FF, flow (ps)          +2.1         +6.2
setup WNS at SS, sign-off (ps)     +19.5        +35.4
hold WNS at FF, sign-off (ps)      -1.5         +4.7
router DRC                         0            0
SLVT share (%)                     2.5          2.4
=================================  ===========  ===========

Sign-off on the routed tile, slack, clocks and electrical first, then the
layout checks::

   slack        36 of 37 items passed
   clocks       10 of 11 items passed
   electrical   13 of 14 items passed
   placement    4 of 5 items passed
   grid         7 of 8 items passed
   macros       7 of 8 items passed
   routing      6 of 7 items passed
   antenna      0 of 1 items passed

In each the only failing item is ``pending/*``, because the tile's rows in
signoff/pending can now go. Sign-off gives a mean clock latency of 216 ps,
a register skew of 19.9 ps, a port skew of 11.2 ps and a clock slew of
27.6 ps. Setup holds at SS, TT and FF in func and shift mode. The paths
into and out of the macros rest on their typical-only views, so their slack
is an estimate.

The project's checks on the same layout:

======================  =======  ===========================================
check                   result   note
======================  =======  ===========================================
floorplan, 6_final      PASS     62.8% used, 8 chains of 1,761 and 1,762
floorplan, 3_place      FAIL     chain 5 stops after 311 registers
clock, 6_final          PASS     306 ps latest, 56.8 ps skew
Vt                      PASS     2.4% SLVT
======================  =======  ===========================================

The placed chain is whole. Repair at placement hangs some scan inputs in
the buffer tree of a wide register output, and the floorplan check stops
following repeaters after 16 nets. With that bound raised the check passes
with all 14,095 registers in chains. The clock check estimates wires from
placement with the platform's clock resistance, so it reads the tree later
and wider than the extracted figures above, and it reports no macro offset
because it finds no register at the start of the macro paths.

Run 3 joined every scan input straight to its register again after
placement repair, and the placed floorplan check then passed. The changed
placement gave a different tree and repair: 615 hold buffers, registers
clocked up to 269 ps and a skew of about 71 ps over flops and macros. It was
reverted, and the flow rebuilt run 2 exactly.

Not done
--------

The eleven hold buffers left on macro inputs stand in the pin channels
behind the fork of the write bus, on bits that also feed the even-row
register. Flat timing with the cluster and the tile's power and IR figures
were not run.

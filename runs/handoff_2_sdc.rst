.. ============================================================================
.. handoff_2_sdc.rst : delivered constraints that stand alone
.. ============================================================================

Hand-off run 2: delivered constraints
=====================================

Cause
-----

Every SDC of release 1.0's hand-off was a copy of the working constraints,
which source the sign-off command's ``sdc.tcl`` by its path on this machine
for ``at_mean_arrival``. The accelerator's top-level team does not have that
file, so it could not read the constraints at all.

Fix
---

``make handoff-sdc`` writes one SDC for each level, mode and corner
(``LEVEL_MODE_CORNER.sdc``, twelve files). A session of the sign-off command's
own timer loads the hand-off netlist, that corner's SPEF and the LEF views,
reads the working SDC, and writes it out again with the helper's line removed,
the clocks propagated unconditionally, and each ``at_mean_arrival`` line
replaced by the reference pin that the helper chose there. A comment above
each pin gives the clock's mean register arrival and the pin's own arrival at
that corner. A header says the file is generated, by which script and from
which working SDC. The script fails on a working SDC whose helper lines it
cannot find or resolve.

``make handoff-sdc-check`` times every level, mode and corner twice: the
working SDC in the sign-off command's timer, and the delivered SDC in a plain
OpenSTA session that reads only the Liberty views, the netlist, the SPEF and
that file. It fails when the setup or hold slack of any port differs by more
than 1 ps, or when a port is missing from either list. ``make
handoff-sdc-fault`` moves the tile's ``clk`` reference pin at SS to the
register farthest from the mean, and the comparison must fail there.

A first version resolved the pins in the layout tool and timed both files in
the plain timer. On the layouts of sign-off run 6 it failed at the tile's TT
corner (1.67 ps, 1,289 of 1,290 port slacks over 1 ps). Without LEF views a
plain timer cannot tell the macros from the registers, so the helper took
them into the mean and picked another register. On the release 1.0 build the
layout tool's pick at the tile's SS corner also differed from the sign-off
timer's, by 0.03 ps of arrival. The pins are now resolved where sign-off
resolves them.

Results
-------

The largest port slack difference of each level between the working and
the delivered SDC is listed below, over both modes and the three corners.

===================================================  ===========  ===========  ================
Run                                                  tile         cluster      verdict
===================================================  ===========  ===========  ================
layout tool's pins, plain timer, release 1.0 build   0.342 ps     0.265 ps     pass
layout tool's pins, plain timer, sign-off run 6      1.673 ps     0.218 ps     fail (tile TT)
sign-off timer's pins and working SDC, run 6         0.000 ps     0.000 ps     pass
===================================================  ===========  ===========  ================

The fault run on the build of sign-off run 6::

   FAULT clk bc_data_q[25]$_DFF_P_/CLK -> u_bank[2].u_unit.access_buffer$_DFF_P_/CLK arrival 238.423 -> 252.698 ps (+14.275 ps)
   SDC irc_tile func ss ports 645/645 largest 15.6735 ps (bc_data[101] setup) over 1288 missing 0 FAIL
   handoff-sdc-fault: the comparison fails on the moved clk reference pin, as it must

What the files do not carry
---------------------------

The delivered SDC names the kit's ``BUFx4_ASAP7_75t_R`` as the input driver
and the two SRAM macros' Liberty cells in its derates. The integrating team
needs the kit's Liberty of the corner, the SRAM views and, for the cluster,
the tile's hand-off Liberty and LEF. The files use Tcl loops and
``all_registers``, so the timer must read Tcl. The reference pins are
netlist names: any change of the netlist needs ``make handoff-sdc`` again.
The sign-off command also enables recovery, removal and clock gating checks
in its sessions, which the files leave to the reader's timer. In func mode
``scan_en`` is held at 0, and a port slack query in a plain timer reads
-766 ps on it although no path exists; the comparison times each file from
scratch so that both read alike.

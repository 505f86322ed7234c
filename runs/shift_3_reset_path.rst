.. ============================================================================
.. shift_3_reset_path.rst : flat shift slack of the spare base traced
.. ============================================================================

Shift run 3: the flat shift path of the spare base
==================================================

Question
--------

The flat shift setup slack at SS of the grade's cluster fell from
+146.2 ps (release 1.2, sign-off run 9) to +96.5 ps at the spare base and
+96.4 ps at the fix (sign-off run 10). Which path sets it, where does its
time go, and does the stitching of the spare flops cause it?

Source
------

The reports of the grade's flat timing (``make checks-flat-grade``,
``build/flat_grade/shift_ss.rpt``) of sign-off runs 9 and 10, read from the
two runs' build folders kept in this machine's cache. Cell places are from
the two runs' ``6_final.def`` of ``irc_cluster_1250``. No timing was run
again for this record.

The path
--------

Both runs' worst shift path starts at ``rst_n``, which in shift mode
bypasses the core reset synchronizer (``test_mode`` high) and is bounded by
``set_max_delay -ignore_clock_latency 800`` to every register it reaches.

========================  ===============================  ===============================
                          Run 9                            Run 10 (base; fix the same)
========================  ===============================  ===============================
worst path                ``rst_n`` to                     ``rst_n`` to
                          ``u_res_out.write_pointer_q``    ``u_tile3/rst_n_q`` (tile 3's
                          ``[0][4]``, +146.2 ps            reset register), +96.5 ps
same path to tile 3       +254.6 ps                        +96.5 ps
next tile ends            tile 1 +293.1, tile 2 +328.1,    tile 1 +152.2, tile 2 +364.6,
                          tile 0 +454.7 ps                 tile 0 +429.9 ps
========================  ===============================  ===============================

In run 9 the worst path ended at a top register and the tile 3 path had
+254.6 ps; in run 10 the tile 3 path itself fell by 158.1 ps and became
the worst. The figure of +146.2 ps in run 9 was set by another end than the
figure of +96.5 ps in run 10 (the spine group, through the tile pins, read
+254.6 ps in run 9).

Where the time goes (run 10, rise, SS, 680.2 ps of arrival):

* 9.3 ps at the port and 105.8 ps in four buffers from the port on the
  south edge (x = 75 um) to the bypass gates (x = 111 um, y = 133 um);
* 75.1 ps in the bypass (``_37327_`` NAND2, ``_37328_`` AND2x4,
  ``_37329_`` INVx2 at y = 143 to 167 um);
* 450.3 ps in nine buffers east along the top band at y = 168 to 175 um
  from x = 137 to 377 um, then north to 191 um, 43.6 to 60.7 ps each, most
  with top reset registers on them (fanouts 27, 9, 1, 3, 3, 5, 11, 2, 1);
* 36.6 ps in tile 3's input buffer and 3.0 ps of wire to the register.

Run 9 took the same route with six stronger buffers after the bypass
(fanouts 5, 3, 2, 13, 5, 1; 308.4 ps from the inverter to the tile's input
buffer against 450.3 ps).

Finding
-------

The stitching of the spare flops does not cause it. The path is a reset
path, not a scan path: no spare flop or scan connection lies on it, the
spare flops' data inputs are tied low and their scan paths are shift paths
of 100 MHz with the rest of the chains (in run 10 the worst shift paths
that start elsewhere read +4,702.7 ps from ``scan_en`` and +9,280.7 ps
between registers). What changed is the buffering of
the reset net on the rebuilt placement: the repair of the spare base made
the stretch along the band longer and weaker, and left it there because it
met its bound. The same chain sets the view's ``rst_n`` arc at tile 3 (views
run 3).

The path meets its bound with +96.5 ps and shows no fault: no failing
check, no slew or capacitance miss in the sign-off command's electrical
check of run 10, and the route is the one the floorplan gives (the bypass
sits west of the band's middle and tile 3 is in the north-east). So no
change follows. A next base could give the reset net after the bypass a
tree of its own, as the clock has, but no figure asks for it.

Not checked
-----------

* The flat timing was not run again. The fix's flat shift figure, +96.4 ps,
  is read from its own flat report of run 10 and was not traced separately.

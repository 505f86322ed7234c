.. ============================================================================
.. handoff_3_release.rst : release 1.3.1 from a clean clone
.. ============================================================================

Hand-off run 3: release 1.3.1
=============================

Run
---

A clean clone of commit 20e9329 with an empty build folder, on this
machine, one step after the other:

==========================================================  ======  =======
Step                                                        Result  Time
==========================================================  ======  =======
``make``                                                    pass    839 s
``sha256sum`` of every level's ``6_final.def``              below   -
``make handoff handoff-check handoff-check-fault``          pass    2,044 s
``make checks-grade``                                       pass    523 s
``make checks-grade-eco2``                                  pass    580 s
==========================================================  ======  =======

The top drop check of the two grade runs takes each tile's and the
cluster's power from the sign-off command's power reports, and no sign-off
run was made here, since no layout changed. Both runs were pointed at the
reports of sign-off run 10 (``GRADE_SIGNOFF_OUT``), which were made on the
identical layouts.

Layouts
-------

Every level's ``6_final.def`` is identical to sign-off run 10's, so no
level needs a sign-off run of its own:

=========================  ==================
Level                      sha256, first 8
=========================  ==================
``irc_tile``               55ebf2d3
``irc_cluster``            c2360035
``irc_cluster_eco1``       8bb130da
``irc_tile_1250``          49cf2c85
``irc_cluster_1250``       87d420e7
``irc_cluster_1250_eco2``  3beeeb92
=========================  ==================

Every delivered view, netlist, LEF, SPEF and SDC file is byte-identical to
sign-off run 10's hand-off. The four GDS files differ from it only in their
BGNLIB and BGNSTR records, which hold the time the files were written; the
manifest differs only in the GDS lines' hashes.

Hand-off
--------

::

   CHECK handoff_sdc PASS 0.0000 1
   [handoff] comparisons passed 24 of 24, budget checks passed 24 of 24, 0 FAIL
   CHECK handoff_sdc_fault FAIL 15.6735 1
   handoff-check-fault: the check fails on the shifted arc of bc_slot, as it must
   handoff-check-fault: the budget check fails on the lengthened output scan_out[2], as it must
   handoff-check-fault: the shift check fails on rst_n with the func view, as it must
   handoff-check-fault: the check fails on the lowered rst_n arc of the shift view, as it must

The SDC fault line must fail, and does. The largest difference between a
view and its level is 1.11 ps (``irc_cluster``, release 1.1, SS), and 0.79 ps
in the grade's cluster. The worst port arcs through the views are those of
release 1.3: ``bc_data[35]`` hold at SS +4.46 ps in the grade's tile,
``scan_in[5]`` hold at SS +5.02 ps in the released tile and ``pnl_data[243]``
hold at FF +10.19 ps in the grade's cluster. The ``rst_n`` arcs of the
grade's cluster agree to 0.00 ps at SS, TT and FF (views run 3).

Target checks
-------------

``make checks-grade``: 21 of 21 PASS, ``make checks-grade-eco2``: 20 of 20
PASS, every figure as in sign-off run 10. The clock lines, now with the
functional skew and the spare flops' clock (clock run 1):

==========================  ==============================  ==============================
Figure                      Spare base                      Fix
==========================  ==============================  ==============================
skew, every sink, ``clk``   92.9 ps (441.8 to 534.7 ps)     92.7 ps (442.1 to 534.7 ps)
skew, functional sinks      92.9 ps                         92.7 ps
spare flops, ``clk``        113, 470.4 to 515.7 ps          113, 470.4 to 515.7 ps
spare flops, ``ring_clk``   4, 186.1 to 188.4 ps            4, 186.1 to 189.5 ps
top sinks, mean             482.6 ps                        482.6 ps
flat shift, SS              +96.5 ps                        +96.4 ps
top drop (own check)        1.50% / 1.57%                   1.50% / 1.57%
==========================  ==============================  ==============================

Drop tool item
--------------

The sign-off command's drop check was run again alone (``signoff run
signoff/LEVEL.toml --only ir``) at every cluster level, on the build of this
session, whose DEF files are the same. It reads as before, so the four
``tool:`` rows stay:

==========================  ======  ==================  =================
Level                       Time    VDD                 VSS
==========================  ======  ==================  =================
``irc_cluster_1250_eco2``   711 s   3.4969%, 24.5 mV    4.3256%, 30.3 mV
``irc_cluster_1250``        681 s   3.4969%, 24.5 mV    4.3256%, 30.3 mV
``irc_cluster_eco1``        765 s   3.327%, 23.3 mV     4.1154%, 28.8 mV
``irc_cluster``             761 s   3.3269%, 23.3 mV    4.1153%, 28.8 mV
==========================  ======  ==================  =================

Each worst point lies inside tile 0, at (35.211, 96.56) for VDD and
(44.154, 85.623) for VSS. The two 1.15 GHz levels read each tile's power
from the tile's own whole run, so the released tile's run was made first
(``signoff run signoff/irc_tile.toml -j 6``, 1,335 s): SIGNOFF PASS, 29
passed, setup +20.7 ps at SS, hold +4.1 ps at FF, 152.3 mW, drop 0.90%, the
figures of sign-off run 8.

A first try of ``irc_cluster_eco1``, made before that tile run existed in
this build folder, passed with 1.0733% and 1.1683% at a top clock buffer
(``clkbuf_0_clk_top_1_out``), and said that nothing failed under its
pending row. Without the tile's run the check counted no tile current, and
said so in no line of the command's printed output. That try is not a result: the row stays,
and the figures above, with the tile's run in place, stand. A whole run is
not exposed to this, since its ``levels`` check needs the tile's run to say
PASS.

Not run
-------

* No whole sign-off run, since no layout changed. The sign-off figures of
  release 1.3.1 are those of sign-off run 10.
* The drop figures of the try without the tile's run were not used.

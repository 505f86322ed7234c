.. ============================================================================
.. views_3_bound.rst : the rst_n arcs of the fix's shift views traced
.. ============================================================================

Views run 3: the ``rst_n`` arcs of the fix's shift views
========================================================

Failure
-------

In sign-off run 10 the hand-off check failed 3 of its 24 view comparisons,
all on the shift views of the grade's cluster, which release 1.3 delivers
from the fix level ``irc_cluster_1250_eco2``. The views gave both ``rst_n``
setup arcs longer than the check's timing of the level, against a bar of
5 ps::

   rst_n  fall  setup  clk  248.09  221.42  26.67   (SS)
   rst_n  rise  setup  clk  263.13  245.77  17.36   (SS)
   worst 26.67 (SS), 20.06 (TT), 15.31 (FF)

In release 1.2 (sign-off run 9) the same arcs of ``irc_cluster_1250``
agreed to 0.00 ps, and the level's ``rst_n`` fall arc at SS read 181.38 ps.

Trace
-----

``scripts/handoff/trace_port.tcl`` (``make handoff-trace
TRACE=irc_cluster_1250:shift:ss:rst_n``) times one input port both ways and
lists every one of its setup ends with its data arrival, the arrival at its
capture clock pin, its setup margin and its check value, that is arrival -
capture + margin, the setup arc that the end asks of the port:

* view side: the fix level's ``6_final`` database and ``6_final.spef``, read
  as ``flow/common/abstract.tcl`` reads them when it writes the view;
* level side: the delivered netlist and SPEF of the hand-off, read as the
  check's ``scripts/handoff/port_timing.tcl`` reads them.

Both sides read ``constraints/irc_cluster_1250_shift.sdc`` without
``set_driving_cell``, ``scan_en`` released, the grade's cluster settings and
the tile's delivered shift view at SS. Both found 775 rise and 773 fall ends
of ``rst_n`` with the same figures to 0.01 ps. The largest check values at
SS are listed below.

====================================  =======  =======  =======  =======  =======
End (fall)                            Arrival  Capture  Margin   Check    Slack
====================================  =======  =======  =======  =======  =======
``u_tile3/rst_n`` (tile pin)          621.90   232.42   -141.39  248.09   +319.49
``u_res_out.results_done`` D          613.91   407.38   +14.90   221.42   +171.19
``u_res_out.res_valid`` D             612.01   407.63   +14.87   219.25   +173.12
``u_tile1/rst_n`` (tile pin)          569.18   233.00   -141.59  194.60   +372.41
``u_res_out.res_keep[1]`` D           580.08   407.40   +16.83   189.50   +203.09
====================================  =======  =======  =======  =======  =======

All figures are in ps. The rise ends are alike: ``u_tile3/rst_n`` 263.13 ps,
``results_done`` 245.77 ps.

The path that sets the fall arc, at SS, on both sides (cell, its output
net, arrival at the output in ps)::

   rst_n (port)                     rst_n             0.00
   rebuffer191     BUFx3_SL         net191           18.70
   rebuffer5312    BUFx3_SL         net5312          41.23
   rebuffer190     BUFx16f_SL       net190           64.03
   load_slew6073   BUFx3_SL         net6073         106.12
   _37327_         NAND2x1_SL       _10421_         125.42   reset bypass
   _37328_         AND2x4_SL        _10422_         152.85   reset bypass
   _37329_         INVx2_L          _10423_         181.87   reset bypass
   rebuffer3630    BUFx6f_L         net3630         224.57   fanout 27
   rebuffer3631    BUFx3_SL         net3631         267.24   fanout 9
   load_slew13235  BUFx3_L          net12907        316.86
   rebuffer3635    BUFx2_L          net3635         372.59   fanout 3
   load_slew13514  BUFx3_L          net13186        418.07   fanout 3
   rebuffer3637    BUFx3_L          net3637         463.10   fanout 5
   load_slew13666  BUFx3_L          net13338        507.25   fanout 11
   rebuffer3636    BUFx3_R          net3636         563.63   fanout 2
   load_slew13817  BUFx2_L          net13489        616.14
   u_tile3/rst_n   tile pin                         621.90
   tile setup arc at u_tile3/clk (tile shift view)  -141.39
   u_tile3/clk arrival                              232.42

The capture side is the tile's clock pin, reached through the cluster's clock
trunk at 232.42 ps; the tile view's setup arc of
-141.39 ps holds the tile's own data and clock paths behind the pin.

Cause
-----

The view is right and the check measured the wrong end. The shift mode
bounds ``rst_n`` with ``set_max_delay -ignore_clock_latency 800``, so the
slack of an end leaves out its capture clock latency, while the view's arc,
and the check value that the check compares with it, include it. The
check's session kept the five ends of least slack for each port and
transition. A tile's ``rst_n`` pin is captured at the tile's clock pin,
232.42 ps, about 175 ps before the top registers' clock pins, and its
tile-view setup margin of -141.39 ps holds the tile's own insertion. Its
check value is therefore the largest, 248.09 ps, while its slack, +319.49 ps,
is only the sixth least or later. The check took the largest check value
among its five ends, ``results_done`` with 221.42 ps, and the view, which
``write_timing_model`` builds from every end, held 248.09 ps.

No input of the two sides differs: the fix level's netlist, parasitics,
constraints, case settings and the tile's views give the same ends and
figures on both sides (table above). The difference of 26.67 ps is the
difference between the tile 3 end and the ``results_done`` end.

Why release 1.2 passed
~~~~~~~~~~~~~~~~~~~~~~

The same trace on the hand-off netlist and SPEF of sign-off run 9 (its build
folder, kept in the cache of this machine) gave, for the fall arc at SS:

==============================  =================  ==================
End                             Run 9 (release     Run 10 (spare base
                                1.2), check ps     and fix), check ps
==============================  =================  ==================
``u_tile3/rst_n``               90.06              248.09
``u_res_out.write_pointer_q``   181.38             66.09
``[0][4]`` D
``u_res_out.results_done`` D    175.82             221.42
==============================  =================  ==================

In run 9 the end of least slack also held the largest check value, so the
ranking by slack found it. Two changes of the rebuilt base moved the arc:

* The ``rst_n`` arrival at tile 3's pin rose from 470.41 to 621.90 ps
  (+151.5 ps). Both layouts carry ``rst_n`` through the reset bypass
  (``_37327_`` to ``_37329_``) and then east along the top band at
  y = 170 um from x = 125 um to 377 um before it turns north to tile 3. In
  run 9 that stretch had six buffers (``rebuffer3678``, ``rebuffer5709``,
  ``load_slew12957``, ``load_slew13182``, ``rebuffer3680``,
  ``max_length6415``, BUFx3 to BUFx6f); in the spare base it has nine
  smaller ones (BUFx2 to BUFx6f) with top reset registers hung along the way
  (fanouts 27, 9, 1, 3, 3, 5, 11, 2, 1). The repair built that net anew on
  the rebuilt placement, and the path kept its slack under its bound, so
  nothing shortened it. The spare cells are not on this net (their inputs
  are tied, and the spare flops' data inputs too). The flat trace of the
  same path is in shift run 3.
* The top registers' clock came forward by about 28 ps (``results_done``
  from 435.44 to 407.38 ps), because the delay line of the top's tap took
  one buffer in place of three (clock run 1). That moved the top ends'
  check values up by the same amount: ``results_done`` 175.82 to
  221.42 ps.

So the level's arc at SS did not grow by 40 ps but by 66.71 ps, from 181.38
to 248.09 ps, and the check measured 221.42 ps of it.

Fix
---

The cause lies in the check, so the layouts stay.
``scripts/handoff/port_timing.tcl`` now looks at each port's first ends; if
any is an end of a path delay bound, it finds every end of that port and
transition and keeps, beside the five of least slack, the five of largest
check value. A port with more ends than ``HANDOFF_ALL_ENDS`` (1,000,000)
stops the session. The tolerance stays at 5 ps.

``make handoff-check-fault`` has a fifth fault case: a copy of the grade
cluster's shift view at SS whose ``rst_n`` rise setup arc is lowered by
17.36 ps to 245.77 ps, the check value of the worst top register, must fail
on that arc. The check before this change passed such a copy on the rise
arc, since it measured 245.77 ps there.

Results
-------

``make handoff handoff-check handoff-check-fault`` on the build of this
change (the layouts of sign-off run 10, DEF files unchanged):

=================  ==============  ==============  ==============
``rst_n`` arc      SS              TT              FF
=================  ==============  ==============  ==============
fall, view/level   248.09/248.09   159.17/159.17   107.92/107.92
rise, view/level   263.13/263.13   159.87/159.87   102.93/102.93
margin (rise)      +146.84         +334.41         +439.31
=================  ==============  ==============  ==============

The level column before the change read 221.42, 139.11 and 92.61 ps (fall)
and 245.77, 151.22 and 97.91 ps (rise). The summary::

   [handoff] comparisons passed 24 of 24, budget checks passed 24 of 24, 0 FAIL
   CHECK handoff_sdc PASS 0.0000 1
   MODEL irc_cluster_1250 shift ss values 2020 setup 0.12 hold 0.01 output_max 0.79 output_min 0.66 ... worst 0.79 (res_data[118] rise output_max)
   handoff-check-fault: the check fails on the shifted arc of bc_slot, as it must
   handoff-check-fault: the budget check fails on the lengthened output scan_out[2], as it must
   handoff-check-fault: the shift check fails on rst_n with the func view, as it must
   handoff-check-fault: the check fails on the lowered rst_n arc of the shift view, as it must
   CHECK handoff_sdc_fault FAIL 15.6735 1

The last line is the delivered SDC's fault case, which must fail. The worst
port arc through the views is unchanged, ``pnl_data[243]`` hold at FF with
+10.19 ps. The ``rst_n`` rise margin at SS through the view reads +146.84 ps
(+129.49 ps before, when the view was compared with the wrong level value).
Every delivered view, netlist, LEF, SPEF and SDC file is byte-identical to
sign-off run 10's hand-off; the GDS files differ only in their library and
cell time stamps (BGNLIB and BGNSTR records). The run took 34 min 33 s, most
of it in the delivered SDC files and their check.

Every other row of the 24 comparison reports is byte-identical to sign-off
run 10's: only the six ``rst_n`` rows of the grade cluster's shift reports
changed. The func constraints bound ``rst_n`` and ``ring_rst_n`` alike, but
with ``test_mode`` low they reach only the two synchronizer stages each, and
the tiles' constraints have no path delay bound on an input, so those
comparisons take the same ends as before.

Not checked
-----------

* The trace was run on ``rst_n`` at SS alone. The TT and FF figures above
  come from the check, not from a trace.
* No end of a bound is weighed for its reconvergence credit: a port has no
  clock path to share with its ends, so the credit is 0 on every such end of
  this design (the reports' ``crpr_ps`` column).

.. ============================================================================
.. clock_1_skew.rst : skew across the spare base traced
.. ============================================================================

Clock run 1: skew across the grade's cluster with spares
========================================================

Question
--------

With the spares, the skew of ``clk`` across the grade's cluster rose from
73.3 ps (release 1.2, sign-off run 9) to 92.9 ps at the spare base and
92.7 ps at the fix (sign-off run 10), and the earliest top sink came forward
from 482.4 to 441.8 ps. The limit is 120 ps. Which sinks set the two ends,
and do spare flops set either?

Change
------

``scripts/checks/clock_check.tcl`` names the earliest and latest sink of
every range, gives the mean arrival of the top and of each tile, and, with
``CHECK_SPARES`` (a pattern of spare flop names), reports beside the skew
over every sink, which is judged against the limit as before:

* ``functional_skew_ps``: the skew over every sink but the spare flops;
* ``spare_clock_ps``: the arrival range of the spare flops.

Both are information lines. The grade's target checks set the pattern
``spare_g*_flop`` for the cluster. ``CLOCK_TRACE=1`` adds the capture clock
path of both end sinks to the log.

Runs
----

``make checks-clock-irc_cluster_1250`` and ``make
checks-clock-irc_cluster_1250_eco2 GRADE_CLUSTER=irc_cluster_1250_eco2`` on
the layouts of sign-off run 10 (DEF files unchanged), and the same script
with ``CHECK_TRACE=1`` on the netlists and SPEF files of sign-off run 9, from
that run's build folder kept in this machine's cache. All figures are late
arrivals at SS in ps.

=======================  =====================  =====================  =====================
Figure                   Release 1.2 (run 9)    Spare base (run 10)    Fix (run 10)
=======================  =====================  =====================  =====================
skew, every sink         73.3                   92.9                   92.7
earliest sink            482.4,                 441.8,                 442.1,
                         ``u_update.g_adder``   ``u_update.g_adder``   the same register
                         ``[0].u_add.sum[0]``   ``[1].u_add.c3_total``
                                                ``[13]``
latest sink              555.7,                 534.7,                 534.7,
                         ``u_update.x_write_``  ``u_tile0/u_resid0.``  the same register
                         ``data[204]`` (top)    ``addend[5]`` (tile)
skew, functional sinks   73.3                   92.9                   92.7
spare flops on ``clk``   none                   113, 470.4 to 515.7    113, 470.4 to 515.7
spare flops on           none                   4, 186.1 to 188.4      4, 186.1 to 189.5
``ring_clk``
top sinks                8,936, 482.4 to        9,049, 441.8 to        9,049, 442.1 to
                         555.7, mean 510.0      516.7, mean 482.6      516.7
tile sinks (mean)        506.3 to 508.4         502.8 to 510.0         as the base
=======================  =====================  =====================  =====================

No spare flop sets either end on ``clk``. On ``ring_clk`` the fix's latest
sink is a spare flop, ``spare_g006_flop`` at 189.5 ps, 0.4 ps after the
latest functional sink (6.9 ps against 6.5 ps over functional sinks alone).

Cause
-----

Both earliest sinks are registers of the update adders under the adder
clock gate, which hangs on the top's tap ``clk_top_0``. Their clock paths
differ in the delay line ahead of the tap: run 9 has three
``BUFx12f`` delay buffers there, the spare base one. On the capture paths
that the trace printed, the line takes 59.5 ps in run 9 and 26.8 ps in the
base, 32.7 ps less; the trunk is 5.5 ps faster in the base and the tree from
the tap to the sink takes the same 161 ps. The top as a whole came forward
with it: its mean arrival fell from 510.0 to 482.6 ps while the tiles' means
stayed between 503 and 510 ps, so the top, which sat 2.8 ps after the tiles
in run 9, sits 24 ps before them. The top's own spread stayed about the same
(73.3 and 74.9 ps), so the skew across grew by the shift.

The delay line (``flow/irc_cluster/clock.tcl``) adds ``BUFx12f`` cells ahead
of the tap until the mean arrival at the top's registers, estimated after
placement, is within half a step of the mean arrival at the tile registers.
The layout logs read:

=========================  ==================  =================
Delay line (estimates)     Run 9               Spare base
=========================  ==================  =================
top registers before       8,936 at 499.2 ps   9,049 at 520.9 ps
tile registers, target     549.7 ps            549.7 ps
buffers added              3                   1
top registers after        546.8 ps            537.1 ps
left short of the target   2.9 ps              12.6 ps
=========================  ==================  =================

So two things moved the top forward:

* The tree below the tap came out 21.7 ps slower in the estimate (113 more
  sinks, the spare flops, and a placement changed around the spare groups),
  so the line was asked for 28.8 ps instead of 50.5 ps, and its whole-buffer
  steps stopped one buffer in, 12.6 ps short. The stop is judged on the gain
  at the tap's input, which overstated the first buffer's effect on the
  registers' mean (16.2 ps).
* Routed, the base's tree below the tap is only about 16 ps slower than run
  9's, not 21.7 ps, and the top came out a further 11 ps ahead of the tiles
  relative to the estimate, where run 9's came out 5.7 ps behind.

The spare flops are 113 of 9,049 top sinks. They count in the tree's load
and in the line's mean, but their own arrivals lie inside the range.

What a next base would change
-----------------------------

A functional sink sets the rise, within the limit. The base is not rebuilt
for it alone, and it stands as an open item. A next base's delay line
would:

* judge each step by the registers' mean rather than the tap's input, and
  end with a finer step (a smaller buffer of about 8 ps) so that it lands
  within a few ps of the target;
* aim at the routed offset between the top and the tiles, measured on the
  previous routed base (24 ps in this base), or balance again on
  global-route parasitics before detailed routing.

With the top's mean on the tiles' mean, as in run 9, the skew across would
read about 75 ps, the top's own spread.

Not checked
-----------

* The delay line was not run again; the figures of the line are those of
  the two layout logs.
* The earliest sink's capture path was compared for the earliest sinks only
  (``CLOCK_TRACE=1``), not over every top sink.

.. ============================================================================
.. cluster_2_clock.rst : clock trunk and tap delay line of the cluster
.. ============================================================================

Cluster run 2: clock trunk
==========================

Cause
-----

With the tree builder alone on the whole clock, the tile clock pins and the
top's registers were balanced as one tree. After the tree the cluster read an
insertion delay of 282 to 538 ps at SS and a skew of 256 ps, and the top's
registers next to the tiles were clocked well before the tile registers that
they feed::

   Clock clk
    282.47         network latency u_update.g_adder[1].u_add.c4_significand[27]$_DFF_P_/CLK
           538.40  network latency u_bcast.resid_q[0][103]$_DFF_P_/CLK
           255.93  skew

Fix
---

The clock now has its own trunk of LVT BUFx12f buffers, placed by the clock
script. It runs from the clock pin at x = 4 um on the south edge up the west
margin to the band's middle height and east to the band centre. A branch
runs along the band to each column of tiles, and its last buffer drives the
two tile pins of that column. Trunk nets are held to M6 and M7 with a
double-width rule and are not touched by repair. The tree builder then runs
on three nets only: the tap of the top's registers at the band centre, the
clock gate's output and the ring clock.

The tap has a delay line in front of it. After the tree is built, the line
grows until the mean arrival at the top's registers meets the tile pins'
arrival plus the tile's own insertion delay from its timing view, at SS. The
clock gate hangs on the tap's first buffer, one buffer earlier than the
register tree, because its own tree is that much shorter.

The first trunk had buffers every 100 um. At SS a BUFx12f costs about 23 ps
and 85 um of M6 about 7 ps, so the buffers now stand up to 220 um apart and
the buffers beside the tile pins were dropped. The arrivals below are the
mean of early and late at SS, on extracted parasitics of the routed design.
Tile registers are the tile pin plus the tile view's insertion delay at
20 ps slew.

================================  =============  =============  =============
figure (SS)                       100 um, 14     220 um, 9      220 um, 5
                                  buffers        buffers        buffers
================================  =============  =============  =============
tile clock pins                   294 to 298     277 to 288     243 to 245
top registers                     454 to 532     435 to 516     400 to 445
registers that drive tile pins    510 to 532     491 to 505     422 to 433
tile registers                    485 to 546     467 to 535     412 to 476
delay line                        3 x BUFx4      2 x BUFx4      1 x BUFx12f
================================  =============  =============  =============

The first two columns used an earlier view of the 236 um tile, whose
insertion delay was 190 to 247 ps, against 169 to 231 ps in the last. The
last column is the final layout. The spread over all registers of the
cluster is 400 to 476 ps (76 ps, against 120 ps), the latest register is
476 ps from the clock pin (650 ps limit), the tile pins are within the
260 ps top budget, and the registers that drive tile pins sit 10 to 23 ps
before the tiles' mean register arrival (40 ps budget). The trunk's buffer
at the band centre drives both column branches and the tap and takes 44 ps,
the slowest stage of the trunk.

Not checked
-----------

The tile's port registers are taken at the tile's mean insertion delay,
because the view gives only the range over all its registers. Flat timing
through the tiles was not run here. The delay line is set from placement
estimates, and after routing the top's registers came out 15 to 25 ps
earlier than at the tree step.

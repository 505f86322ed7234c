.. ============================================================================
.. synth_1_first_count.rst : first full-size synthesis and the slice count
.. ============================================================================

Synthesis run 1: first count at full size
=========================================

Both levels were synthesized at full size with ``SLICES`` = 8, at the SS
corner with LVT, RVT and SLVT cells, register names kept and no 256x64 macro
in the platform copy. The cluster keeps its four tiles as black boxes.

Counts
------

The counts below are the synthesizer's, from ``build/<level>/synth/cell_counts.txt``.

===========  ========  ==========  ========  ======  ============  =====
level        cells     registers   buffers   macros  logic cells   SLVT
===========  ========  ==========  ========  ======  ============  =====
irc_tile     57,403    14,095      82        20      57,300        3.4%
irc_cluster  35,507    8,998       4         8       35,493        2.3%
===========  ========  ==========  ========  ======  ============  =====

The tile comes to 57,300 logic cells against the estimate of 78,000, and the
top to 35,500 against 30,000. Placement with scan flops, taps and repair
brings the tile to about 67,500 cells. Eight slices per tile come nearest to
the estimate: four would remove four 27x27 multipliers and one FMA lane, about
a third of the tile, and move it further away. ``SLICES`` stays at 8, and the
sign-off command's limit of about 110,000 cells per level is met at both.

Timing
------

With ideal clocks the tile missed by 110 ps (TNS -2.8 ns) and the cluster by
60 ps (TNS -5.8 ns). The worst endpoints were ``u_fma0.c13_inexact`` (the
FMA's normalize shift select, one register driving 86 loads) and
``u_dot32.magnitude_c9`` (the reduction's sign select over 54 multiplexers).
Synthesis run 2 records the fix.

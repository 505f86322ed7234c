.. ============================================================================
.. mutants_1_bench.rst : mutant survivors and the bench additions
.. ============================================================================

Mutant run 1: better tests for the survivors
============================================

The whole sign-off runs 2 (tile) and 3 (cluster) passed the mutant bars but
left three survivors in each draw of each level. The bench gained directed
cases for each behaviour, written from the interface specification: sticky
bits at every alignment shift of the FP32 reduction, cancellation to every
normalization depth of the FP64 FMA, a reset of a RESID whose FMAs hold
flags, panel-stream pauses ahead of an exact RESID, and at the tile's own
ports a sweep of issue pauses around 63 panel boundaries with cycle budgets
for every operation. No new case fails on the design.

The check was run again on both levels
(``signoff run signoff/NAME.toml --only bench,coverage,mutants``), with the
same draw:

===============================  ==============  ==============
draw                             before          after
===============================  ==============  ==============
tile, all                        29 of 30        29 of 30
tile, control                    17 of 20        20 of 20
cluster, all                     27 of 30        28 of 30
cluster, control                 17 of 20        19 of 20
===============================  ==============  ==============

Bench and coverage passed at both levels (lines and branches 100%). The
tile's three sequencer mutants are caught by ``tile_mixed``. The cluster's
sticky-bit mutant is caught by ``panel``, its FMA reset mutant by ``reset`` and
its crossbar mutant by ``backpressure``. Four survivors remain: two in the
FMA's leading-zero count, one in the norm's done logic and one in the result
queue's last-flag select. Each is believed equivalent for the reason given in
the plan (section 7.2); no tool has proved it.

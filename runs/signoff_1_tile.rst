.. ============================================================================
.. signoff_1_tile.rst : first whole sign-off run of the tile
.. ============================================================================

Sign-off run 1: tile
====================

The first whole run of the sign-off command on the routed tile
(``signoff run signoff/irc_tile.toml``, layout of tile run 2 rebuilt from the
synthesis of the rebalanced RTL) took 62 minutes at four jobs.

Result
------

Every check passed on its own items. The run still ended in SIGNOFF FAIL for
two reasons. The pending list held a row for each check that had not run
before, and a row under which nothing fails is itself a failure, so those rows
were removed after the run. Gate-level simulation failed on every run and
start state, and recording had not been done. Its lines read::

   OPEN  gatesim      0 of 16 items passed, 2715 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones:
           %Error: irc_xb_store.sv:92: Assertion failed in
           irc_tb.dut.u_store.x_single_access
   PASS  bench        11 of 11 items passed, 1522 s
   PASS  constrained  19 of 19 items passed, 2497 s
   PASS  sdc          20 of 20 items passed, 2498 s

The main figures are listed below.

=================================  ==================
figure                             value
=================================  ==================
setup slack, func SS               +15.7 ps
hold slack, func FF                +5.4 ps
clock latency (mean, SS)           220 ps
clock skew (registers)             29.1 ps
port skew                          22.1 ps
clock slew                         28.0 ps
power (workload, TT)               152.4 mW
static IR drop                     0.72% (5.0 mV)
router violations                  0
DRC violations beyond stock        0
lines and branches covered         100% and 100%
mutants caught                     29 of 30, 17 of 20
=================================  ==================

Power and drop rest on 3 mW per 128x64 macro, the specification's estimate,
because the macros have no power view. The drop is fed over the tile's M6
supply pins, so the cluster's own share adds to it.

Cause of the gate-level failures and fix
----------------------------------------

Gate-level runs start every register, memory and bench variable at random.
The reset synchronizers' stages are cleared only by an edge of the reset pin,
and the bench held the pin low from time zero, so the synchronized reset read
its random value and the RTL assertions of the parts simulated as RTL judged a
random state at time zero. The bench now takes both reset pins low 10 ps in,
and each checked module keeps a flag, read only by its assertions, that is set
once its reset has been sampled low. The synthesized netlists are unchanged
byte for byte. In runs of the sign-off command's own gate-level commands, all
96 runs of the tile's two netlists and the cluster's final netlist pass from
seeds 1, 2, 3 and all ones. The whole tile run has not been repeated since,
so gate-level simulation stays on the pending list until it has.

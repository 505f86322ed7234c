.. ============================================================================
.. cluster_5_test_ports.rst : scan enable, reset bypass and port buffers
.. ============================================================================

Cluster run 5: test ports in the flow
=====================================

Cause
-----

The first sign-off run of the slack and electrical checks on the routed
cluster found three faults that the flow could not see, because the flow
read the func constraints with scan_en and test_mode held at 0::

   fail slew/func/SS: 144 pins over; worst
        u_update.g_adder[0].u_add.c1_sig_b[9]$_DFF_P_/SE 0.353 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between:
        pnl_data[119], pnl_valid
   fail setup/shift/SS: -0.049868 ns (at least 0), rst_n to
        u_res_out.results_done$_SDFF_PP0_/D; 20 of 20339 endpoints miss

A constant scan_en gets no slew repair, so part of its tree stayed weak.
In shift mode test_mode bypasses the reset synchronizers, and the raw rst_n
then reaches the registers' synchronous resets under the 869.5 ps bound of
the raw resets. In func mode that leg runs from the synchronizer instead,
with slack to spare, so repair never shortened it.

Fix
---

Each stage now frees scan_en and holds test_mode at 1 after reading the
constraints. Paths from scan_en itself are not timed in the flow, because
its budget is the shift mode's 3 ns. A first try freed test_mode as well,
which made test_mode a 350 ps input to every reset and cost -237 ps at the
clock tree step, so it is held at 1 instead. Placement also buffers every
switching input port (buffer_ports -inputs, 131 buffers).

=================================  ==================  ==================
sign-off item                      before              after
=================================  ==================  ==================
slew on scan enable pins           144 pins over       passes
port buffers                       2 ports without     passes
setup, shift, SS                   -49.9 ps            passes
slack items passed                 41 of 42            42 of 43
electrical items passed            10 of 13            13 of 14
=================================  ==================  ==================

After the fix the slack, clocks and electrical checks fail only on their
pending rows, which no longer cover a fault (42 of 43, 16 of 17 and 13 of
14 items). Sign-off reads these figures on the final layout:

==========================  =========
figure                      value
==========================  =========
setup slack, func SS        +15.4 ps
setup slack, shift SS       +148.8 ps
hold slack, FF (both)       +7.2 ps
clock latency, SS           425 ps
clock skew                  32 ps
port skew                   20 ps
clock slew                  27.6 ps
==========================  =========

Not checked
-----------

Sign-off counts only the top's own registers for latency and skew. Flat
timing through the tiles was not run. Shift-mode hold is judged by
sign-off alone, since the flow does not load the shift constraints.

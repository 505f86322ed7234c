.. ============================================================================
.. reset_1_handshake.rst : core reset against the ring and port handshakes
.. ============================================================================

Reset run 1: the reset handshake of both delivered cluster levels
=================================================================

1. Faults
---------

Three faults in the top's reset handling were found in simulation of the
released RTL of ``irc_cluster_eco1`` and ``irc_cluster_1250_eco2``. The tiles
are not involved.

* A short core reset let the core's three-cycle fill end before a request
  that the node had raised on a view of ``core_ready`` from before the reset
  arrived. The core took the write as new, while the node, seeing
  ``core_ready`` low, dropped its request and answered ERR. The write took
  effect and the response said ERR.
* After a short core reset the fill answered a request that was still high
  with ERR and so rewrote ``ack_err`` and ``ack_rdata`` while the node could
  still be copying the response taken before the reset.
* ``pnl_ready``, ``res_valid`` and ``ring_out_valid`` come from registers
  with a synchronous clear, so they were still high at the first edge after
  their reset pin fell.

The first two share one cause: across a core reset each side decided on a
view of the other that could be stale. A fill of a fixed count would hold
only for some clock ratios, so none is used.

2. Fix
------

The patches in ``eco/reset_handshake/`` change the top's RTL, bench and model
after the release 1.1 patches.

* The core side's acknowledge no longer takes the core reset. It follows the
  synchronized request under the ring side's synchronized reset, taken into
  ``clk`` through a third synchronizer, ``u_handshake_reset``. A request
  taken while the core is in reset ends with ERR and no effect, and the
  response registers are written only as a request is taken. The fill state
  and its count are gone.
* The node waits for every acknowledge and decides nothing on
  ``core_ready``, which stays for ``RING_STATUS[1]``.
* The three port handshakes are gated at the top with their synchronized
  resets.
* The RTL assertion ``response_stable`` in ``irc_ring`` requires the response
  to change only at a ``clk`` edge at which ``ack`` and the node's two
  synchronizer samples of it are low.

The bench gained three runs, written from the interface specification,
section 6. Their results on the RTL before the fix (release 1.1 patches
alone) and with it are listed below, as the four-state simulator ran them.

===============  ======================================================  ==================  ==========
Run              Content                                                 Before the fix      With it
===============  ======================================================  ==================  ==========
``pulse_write``  251 core reset pulses (300 ps to five ``clk`` periods)  53 errors, FAIL     PASS
                 against ``OP`` and ``THRESH_LO`` writes
``reset_edge``   each reset pin falls at five offsets between edges      35 errors, FAIL     PASS
                 while the handshakes are high
``pulse_read``   300 and 1,800 ps core resets at 96 offsets after a      10 errors, FAIL;    PASS
                 ``THRESH_LO`` read                                      assertion fires
===============  ======================================================  ==================  ==========

Lines from the runs before the fix::

   [202] FAIL: pulse access 4015: ERR response, but the core cannot take it in reset
   [257] FAIL: register 15 reads c3c30001 after a pulse write with outcome 2, allowed 100 (written c3c30001, reset 00000000)
   [778] FAIL: pnl_ready 1, res_valid 1 at the first clk edge after rst_n fell
   [779] FAIL: panel beat taken at the first clk edge after rst_n fell
   ERROR: rtl/irc_ring.sv:102: [ProcAssertFail] concurrent assertion failed

The assertion was added to the design before the fix for that run alone, and
fired 10 times. Every earlier bench run (workload, resid, vecload, special,
backpressure, reset, ring, panel, cycles) passes with the fix in the
four-state simulator and in Verilator, where the three new runs take 1 to 5 s.

3. Layouts
----------

``irc_cluster_eco1`` is made again as an ECO on the routed cluster of release
1.0.1, with the patch made from both changes (ECO run 2).

===========================  ==========  ==========
Figure                       ECO run 1   ECO run 2
===========================  ==========  ==========
new registers                33          36
removed registers            0           5
changed ports                0           3
released cells removed       226         589
gates copied                 464         813
cells added, with repair     512         1,000
nets rerouted                1,230       1,396
router DRC violations        0           0
===========================  ==========  ==========

Run 2's patch changes 297 endpoints (register and port inputs), 218 of them
on released registers. The patch tool had to remove registers (``state_q``, ``fill_q`` and the old
``core_ready``), closing their scan chains through the buffers of their scan
paths, and patch the three output ports. The two synchronizer flops took the
clock of ``u_ring.u_regs.ack``, which they feed. The first ECO try of this run
ended with -1,441 ps on ``ring_out_valid``. The flow holds ``test_mode`` at 1,
so the reset bypass reached the gated port with the 2.0 ns ring output budget
under the 869.5 ps bound of the reset pins. The ECO stage and the grade's
level settings now false-path the three reset to port pairs, which sign-off
times in neither mode, and the ECO ends with setup and hold met.

The grade's base ``irc_cluster_1250`` builds from the same patched sources,
so it was built again (13 min 41 s with the fix level). Two rules of the
spare mapping no longer matched the new base: the ``ID`` select is an AND2 of
an AND3, and the counter's enable reaches only the carry chain's entry, so the
second enable gate had no load and its net no route. The mapping now takes
any AND gate as the select and leaves out the second gate where it has no
load. The fix wires 19 spares of 8 groups and 62 nets (64 before), and no
cell is added, removed, moved or resized.

A trial sign-off of ``irc_cluster_eco1`` (``--only
constrained,exceptions,sdc,slack,crossings``) listed the new reset crossing
from ``u_ring_reset.stage2_q`` into ``u_handshake_reset``, now in every
configuration, and found a func false path from ``ring_rst_n`` to
``ring_out_valid`` that matched no path, because the timer does not search the
synchronizers' clear arcs in func mode. That false path was taken out. Slack
passed 42 of 42 items there, and equivalence passed on all three mended
levels (``make equiv-LEVEL``).

4. Reset to port delays
-----------------------

``make reset-ports`` times the reset pins to the gated ports at SS with the
clear arcs let into the search. It fails on the released ``irc_cluster``,
which has no such path. The figures are listed below.

====================================  ====================  =========================
Path                                  ``irc_cluster_eco1``  ``irc_cluster_1250_eco2``
====================================  ====================  =========================
``rst_n`` to ``pnl_ready``            412.1 ps              419.5 ps
``rst_n`` to ``res_valid``            489.5 ps              479.3 ps
``ring_rst_n`` to ``ring_out_valid``  759.3 ps              680.3 ps
====================================  ====================  =========================

5. Not checked
--------------

No bench run is aimed at a ring reset shorter than a ``ring_clk`` cycle during
a core access (design review, H4). The delays of section 4 are not timed
against any bound. The grade's base was not given a whole sign-off run of its
own in this release.

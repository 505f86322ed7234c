.. ============================================================================
.. reset_2_ring.rst : ring reset against the core side of the ring handshake
.. ============================================================================

Reset run 2: the ring reset's side of the handshake
===================================================

1. Fault
--------

A fault of the reset handshake fix of release 1.4 was found in simulation of
the RTL of both delivered cluster levels. The ring reset cleared the core
side's acknowledge at once, through ``u_ring_reset`` and
``u_handshake_reset``, while the node's request was cleared only at its first
``ring_clk`` edge in reset and the synchronized request fell two ``clk``
edges after that. In between, ``access = req_sync && !ack`` was true at every
``clk`` edge, so the core took a request that it had already taken, for up to
one ``ring_clk`` period and two ``clk`` cycles. An ``OP`` write of a LOAD of
one or two beats that ended in that time was accepted a second time, and the
second LOAD took the beats of the host's next operation into the x store.
LOADs of 16 beats or more still held busy, so the repeated takes ended with
ERR and no effect.

2. Fix
------

The patches in ``eco/reset_handshake/`` change three things.

* The ring reset sets the core's ``ack_q``, and it falls only once the core,
  out of the ring reset, sees the request low. The core can take a request at
  its first edge in the ring reset, once, and at no later edge.
* The acknowledge that the node sees is ``ack_q || !handshake_rst_n``, so it
  is high from the moment the ring reset asserts. Without it, a ``clk``
  slower than ``ring_clk`` can set ``ack_q`` only after the node has left its
  reset, and the node can take that acknowledge for the answer to a new
  request that the core never took (design review H6).
* After its own reset the node raises no request until it has seen the
  acknowledge high and then low (``ack_seen_q``).

The interface specification, section 6, states the rules. A design review
of the ring reset's side of the handshake at clock ratios from a ``clk`` ten
times slower than ``ring_clk`` to one much faster found H6 to H8 (the design
review, section 5).

3. Bench and proofs
-------------------

The ``reset_edge`` run of the bench gains a sweep of 128 ring reset pulses
over ``OP`` writes of LOADs of one and two beats, with the stream offering
the next operation's beats behind them. The pulses are 600 ps to 12 ns wide,
shorter than a ``clk`` cycle, shorter than a ``ring_clk`` cycle and longer,
and fall 3 to 26 ns after the third flit. The beats taken, ``STATUS``,
``CYCLES`` and a PANEL32 readback of the x store must show each LOAD run once
or not at all, and a read in the first ring cycles after each reset must end
normally. The results, from the simulator on the patched RTL, are listed
below.

==========================  ===========================  ===========================
Design                      1.15 GHz (869.5 ps)          1.25 GHz (800 ps)
==========================  ===========================  ===========================
before the fix              FAIL, 61 errors              FAIL, 61 errors
                            (26 of 128 loads twice)      (26 of 128 loads twice)
with the fix                PASS, 106 ran, 22 not run    PASS
all twelve runs, with fix   PASS, 31.4 s                 PASS, 32.5 s
==========================  ===========================  ===========================

Lines from the run before the fix::

   [14076] ring pulse load: 600 ps from 12550 ps after the third flit, 8536 ps after the request: took 4 beats, CYCLES 10
   [14076] FAIL: ring pulse load took 4 stream beats, the load has 2
   [14076] FAIL: STATUS reads 00000004 after the ring pulse load
   [18357] results: lane 0 result 3328: got 41ea39e9, expected 41bc23ec

The run before the fix stops at the bench's error limit at the first
readback. The count of 26 loads taken twice comes from a copy with the limit
raised, which is not delivered.

``make formal-cycles`` lets the handshake reset fall and rise freely after
the start in its accept proof, and a new ``once`` proof holds the core to one
take per request (50 of 50 runs right). ``make formal-handshake`` proves on
two free clocks, with every synchronizer free to settle one edge late, that a
request is taken at most once, never after the first edge of a later ring
reset, and that the node copies a response only after the core took its
request (8 of 8 runs right). Its fault runs fail on the acknowledge before
the fix (step 17) and on an acknowledge that the handshake reset does not
raise (step 24). The node's wait passes as a mutant there, because a request
needs a three-flit frame after the reset, by which time the raised
acknowledge has filled the node's synchronizer, so it is a second guard.

4. Layouts
----------

``irc_cluster_eco1`` is made again as the ECO on the routed cluster of
release 1.0.1 (ECO run 3). Two faults of the ECO stage showed on the way.

* The ``res_valid`` gate was seeded between its far loads, and the repair
  left the port path at -113.4 ps. A new gate that drives a port is now
  seeded at the port.
* The patch removes a changed port's released buffer with its old cone. Seeded
  at their ports, the gates of ``pnl_ready`` and ``ring_out_valid`` drove
  them directly, and the sign-off command's electrical check failed them
  (``port_buffers``). Each gated port now gets a buffer of its own.

===========================  ==========  ==========
Figure                       ECO run 2   ECO run 3
===========================  ==========  ==========
changed endpoints            297         301
new registers                36          38
removed registers            5           6
released cells removed       589         591
cells added, with repair     1,000       1,046
nets rerouted (own count)    1,396       1,412
flow setup / hold            met         +13.7 / +6.4 ps
router DRC violations        0           0
===========================  ==========  ==========

The grade's base ``irc_cluster_1250`` builds from the patched sources, so it
was built again (5 min). Three builds failed the fix before the base was
fitted to it.

* The spare mapping found bit 14's QN net above M4. The base now routes the
  count registers' QN nets on M2 to M4.
* The fix then missed setup by 27.9 ps on the detect path into the carry
  chain (``cycles[18]`` to ``cycles[16]``). The base's repair now meets the
  paths from busy into the count registers with 160 ps more in hand, the
  detect's room, and the fix stage drops that reserve.
* The frozen check found a V4 via gone from the busy net, whose loads the fix
  moves. The base now also holds on M2 to M4 the busy register's buffer tree
  and the inputs of the two gate levels before the response registers, 210
  nets in all.

Under ``make -j`` the spare mapping had also read a base DEF from before the
rebuild, because the DEF has no rule of its own. The mapping and the ECO's
netlist patch now wait for the database that writes the files they read.

The fix takes 22 spares of 9 groups and wires 66 nets on M1 to M4 (18 of 7
and 60 in release 1.4.1). This base's counter enable reaches the carry entry
and three other counter pins, so a second AO21 and a ninth group's tie net
are needed, and the goal for rerouted nets is 66 by the derivation of the
plan, section 10.7. The released ``irc_cluster`` rebuilt with the changed
scripts to the same DEF (c2360035).

Equivalence passed on all three mended levels (``make equiv-LEVEL``: 14, 14
and 13 s). Trial sign-off runs passed the crossings (13 of 13, with the
acknowledge's gating and the handshake reset's path into the node's
synchronizer listed), frozen (9 of 9 and 17 of 17), electrical (13 of 13) and
slack (42 of 42) items on both levels.

5. Not checked
--------------

The bench's sweep takes fixed offsets from the ring edge, so the ``clk``
phase only drifts from point to point, and each beat count gets two pulse
widths. ``CYCLES`` cannot tell a LOAD that ran from one that did not in this
sweep, so the outcome is read from the beats, ``STATUS`` and the x store. The
proofs model ``test_mode`` low and no skew between the descriptor bits. No
proof shows that the node always ends its wait, at every clock ratio.

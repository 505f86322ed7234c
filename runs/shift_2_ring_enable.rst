.. ============================================================================
.. shift_2_ring_enable.rst : ring chain's scan enable timed in shift mode
.. ============================================================================

Shift run 2: the ring chain's scan enable
=========================================

Cause
-----

Shift run 1 left the 140 ``SE`` pins of the ring chain (chain 35) held by
case analysis in shift mode, and func mode holds ``scan_en`` at its port, so
that part of the enable tree was timed in no mode. The shift constraints
treated ``clk`` and ``ring_clk`` as asynchronous, as func mode does, so the
path from the ``clk``-timed port into ``ring_clk`` was a crossing bounded to
one core period, which a 3.0 ns outside budget cannot meet.

Attempts
--------

1. An input delay on ``scan_en`` against ``ring_clk`` as well (``-add_delay``),
   the case analysis removed, and false paths for the two crossed pairs
   (``clk`` delay to the ring chain, ``ring_clk`` delay to the core chains and
   tiles). Slack and crossings passed, but the sign-off command's constrained
   check failed both directions, since a crossing must keep a bound::

      fail crossings/shift: clk to ring_clk: no bound on the paths to u_ring.u_node.command_addr_q[0]$_DFFE_PP_/SE, ... and 138 more;
           ring_clk to clk: no bound on the paths to u_bcast.bc_data[0]$_DFFE_PP_/SE, ... and 8901 more

   and its exceptions check found that neither false path matched a path of
   its own.
2. In shift mode both clock ports carry the tester's one shift clock (plan,
   section 4.1). The shift constraints now time the two clocks as one: the
   crossing bounds between them are gone in that mode, and the configuration
   declares them related (``related_clocks``). The func constraints still
   bound them as asynchronous, so they stay unrelated in func mode. The
   enable keeps its one input delay against ``clk`` and reaches the ring
   chain as a path of one clock. Ring-to-core hold stays unchecked in shift
   mode, with its reason in the SDC: every scan flop takes ``SI`` while
   ``scan_en`` is high, the functional paths from the ring node capture
   nothing, and the ring tree reaches its flops about 170 ps before the core
   tree reaches its. The shift-mode crossing entry for the ring's access
   descriptor matched nothing any more and was removed.

Results
-------

The slack of the paths from ``scan_en`` was read with OpenSTA from the
sign-off command's own shift-mode sessions (its parasitics and the committed
constraints), on the layouts of sign-off run 6. The core figures include the
four tiles' ``scan_en`` pins, timed through the tile view.

==================  ==========  ==============  ==============  ==============
Tree                endpoints   setup at SS     hold at FF      run
==================  ==========  ==============  ==============  ==============
core chains, 1.0    8,903       +4.341 ns       +51.0 ps        shift run 1
ring chain, 1.0     140         held            held            shift run 1
core chains         8,903       +4.545 ns       +16.0 ps        sign-off run 6
ring chain          140         +5.390 ns       +334.1 ps       sign-off run 6
==================  ==========  ==============  ==============  ==============

The worst ring chain endpoints are ``u_ring.u_node.ring_out_sof`` (setup) and
``u_ring.u_node.u_ack_sync.stage1_q`` (hold). The worst core endpoints are
``u_tile3/scan_en`` (setup) and ``u_pnl_in.entry_q[1][239]`` (hold). The
sign-off command's crossings, constrained, exceptions, sdc and slack checks
pass in both modes (sign-off run 6).

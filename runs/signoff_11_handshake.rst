.. ============================================================================
.. signoff_11_handshake.rst : release 1.4, both mended cluster levels
.. ============================================================================

Sign-off run 11: release 1.4
============================

Purpose
-------

Run 11 judges the two delivered cluster levels of release 1.4, which carry
the reset handshake fix of reset run 1, and the two tiles under them. The
machine's build folder was empty at the start, so ``make`` built every level
from the committed files (24 min 28 s); the released ``irc_cluster`` and both
tiles came out with the DEF files of sign-off runs 8 and 10 (c2360035,
55ebf2d3, 49cf2c85). The mended levels were then built as reset run 1
describes, and each whole run used ``-j 6``, ``irc_cluster_eco1`` and
``irc_cluster_1250_eco2`` with ``--record``. Other work ran beside the runs
(the target checks, the hand-off, the early runs and the gates), so their
times are longer than in run 10.

==========================================  =========================  ==========
Step                                        Verdict                    Time
==========================================  =========================  ==========
sign-off, ``irc_tile``                      SIGNOFF PASS, 29 passed    40 min 28 s
sign-off, ``irc_tile_1250``                 SIGNOFF PASS, 29 passed    about 40 min
sign-off, ``irc_cluster_eco1``              SIGNOFF OPEN, 29 passed,   95 min 44 s
                                            drop open
sign-off, ``irc_cluster_1250_eco2``         SIGNOFF FAIL, 28 passed,
                                            clocks failed, drop open             89 min 4 s
==========================================  =========================  ==========

The fix level needed three starts. The first stopped with the bench and the
netlist simulations failing in ``reset_edge``, whose fifth core reset offset
(830 ps) did not fit the 800 ps period, and with the frozen check finding
the fix's V4 to M6 changed at one via stack of the counter's enable net,
which the rebuilt base routes on M5 and M6. The offsets now fit either
period, and the frozen table keeps V6 and above, so the fix changes eleven
masks. The second start was stopped at once to keep one whole run at a time.

Results
-------

The main figures of both cluster levels are listed below.

===============================  ==========================  ==========================
Item                             ``irc_cluster_eco1``        ``irc_cluster_1250_eco2``
===============================  ==========================  ==========================
setup, SS / hold, FF             +22.5 / +6.8 ps             +11.9 / +7.4 ps
power, workload at TT            672.2 mW                    707.3 mW
static drop, sign-off model      3.33% VDD, 4.12% VSS        3.50% VDD, 4.33% VSS
static drop, own check           1.21% VDD, 1.36% VSS        1.46% VDD, 1.37% VSS
bench                            16 of 16                    16 of 16
coverage, lines / branches       99.93% / 99.83%             99.93% / 99.83%
mutants, all / control           29 of 30 / 18 of 20         29 of 30 / 18 of 20
frozen                           9 of 9                      13 of 13
goals                            6 of 6                      7 of 7
===============================  ==========================  ==========================

Lines from the report of ``irc_cluster_eco1``::

   OPEN  ir           0 of 2 items passed, 2141 s
           fail drop/VDD: 3.327 % (at most 2), 23.3 mV at u_tile0 (35.211, 96.56)
   PASS  mutants      4 of 4 items passed, 3290 s
           note: survivor 93 (control): rtl/irc_reset_sync.sv:29: 'test_mode & rst_n' inverted, in the logic of u_handshake_reset.sync_rst_n
   SIGNOFF OPEN irc_cluster_eco1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The new survivor sits in the test bypass of ``u_handshake_reset``. The bench
never sets ``test_mode``, and with the handshake reset held off ``ack`` still
falls with the request after a ring reset, so it is believed equivalent at
the ports; it is listed as an open item.

After the whole run of ``irc_cluster_eco1`` the ``reset_edge`` offsets
changed for the grade (above), so the bench of that level was run again
alone (``--only bench``, 16 of 16). Its coverage, mutant and netlist
simulation figures come from the whole run, with the earlier offsets.

Target checks
-------------

``make checks-eco`` on the ECO level passed every check (floorplan, clock,
SLVT 7.9%, no 256x64, four-state reset, scan shift of all 36 chains, flat
timing func +13.7 / +6.1 ps and shift +137.7 / +6.1 ps, top drop 1.21% /
1.36%). ``make checks-grade-eco2`` passed every check but one: flat func
timing at SS reads -2.8 ps from ``pnl_valid`` to ``u_pnl_in.entry_q[0][0]``,
listed in ``signoff/pending``. Skew across reads 100.9 ps, the top drop 1.46%
/ 1.37%, SLVT 11.3%, and ``make formal-cycles`` 42 of 42 after the harness
drove the new ``handshake_rst_n`` input (it had been left undriven, and 8 of
42 runs were wrong). ``make checks-saturation-rtl`` passes once its reset
releases sweep 0 to 30 cycles.

Hand-off run 4
--------------

``make handoff handoff-check handoff-check-fault`` delivered the views and
failed 6 of 24 view comparisons and 6 of 24 budgets, all in the shift views
of both cluster levels, on ``ring_rst_n``: the check kept the five ends of
largest check value over all capture clocks and so missed the clk end that
sets the view's arc (``u_ring.u_regs.ack/D``, -170.80 ps at SS), and it could
not read the views' combinational arcs from the reset pins to the gated port
handshakes, which the shift constraints make false paths. With the check
fixed, the 20 comparisons and budgets that were run again all pass, the
largest mismatch 1.25 ps: every tile check, every check of
``irc_cluster`` and those of ``irc_cluster_1250`` at SS. The checks of
``irc_cluster_1250`` at TT and FF, the delivered SDC check and the fault
cases were not run again after the fix. 

Not run
-------

No whole run of the grade's base ``irc_cluster_1250`` was made in this
release. CI was not run on this machine after the last commits.

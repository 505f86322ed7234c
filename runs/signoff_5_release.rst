.. ============================================================================
.. signoff_5_release.rst : release run from a clean checkout
.. ============================================================================

Sign-off run 5: release 1.0 from a clean checkout
=================================================

The release run started from a clean clone of commit 7772b08 with an empty
build folder: ``make`` (5 minutes, both levels to GDS, abstracts and
pictures), ``make handoff`` (under a minute) and ``make signoff
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. The layouts it built are identical,
byte for byte, to those of the working build (tile and cluster DEF, netlists
and the tile's timing views), as they were for every earlier rebuild today.

The tile's whole run passed. The cluster's whole run took four attempts in
the same folder, on the same layouts:

1. The first failed its crossings check in shift mode (below). It was stopped,
   and commit 40ccedc mends the cluster's sign-off configuration.
2. The second passed every check but ``ir`` and read SIGNOFF FAIL, because
   the pending list held no row for it. Commit c14f07e had removed the row
   after a run of the drop check alone passed at 1.15%, but that run had found
   no passing tile run and drew no tile current. The row was restored with
   the new figures (commit 9d6ca84) before the third attempt.
3. The third was killed by the kernel for want of memory after 7 minutes,
   while the CI proof of CI run 1 ran on the same machine.
4. The fourth ran alone and gave the verdict below.

The clone thus ran at commit 9d6ca84 from the second cluster attempt on. The
files that changed after 7772b08 are the cluster's sign-off configuration, the
pending list, the target check makefile and the checks' fault script; none
touches the layouts.

The first cluster run failed here::

   FAIL  crossings    9 of 10 items passed, 498 s
         fail qualified/u_ring.u_node.req_write: in mode shift, u_ring.u_regs.ack_rdata[11]
         takes u_ring.u_node.req_index with no select, enable or clock gate that follows
         from a listed synchroniser out of ring_clk

With ``scan_en`` now timed in shift mode rather than held, the crossing check
takes it as 0 there and meets the functional crossings with ``test_mode`` at
1, which bypasses the reset synchronizers on the qualifying enable. The ring's
access descriptor has a shift-mode entry of scheme other with its reason, as
the raw resets already had; the crossings check then passed (11 of 11).

Results
-------

The whole runs of both levels gave the figures below. The cluster's figures
are those of its fourth attempt; the second gave the same figures.

=====================  ==============  ===============
item                   tile            cluster
=====================  ==============  ===============
verdict                SIGNOFF PASS    SIGNOFF OPEN
checks passed          27              27
open                   none            ir (tool item)
setup slack, SS        +23.5 ps        +17.1 ps
hold slack, FF         +4.6 ps         +6.2 ps
shift setup, SS        +5.882 ns       +154.8 ps
power (workload, TT)   152.4 mW        673.2 mW
static drop            0.90%           4.12% (own check 1.35%)
mutants, all           29 of 30        28 of 30
mutants, control       20 of 20        19 of 20
coverage               100% / 100%     100% / 100%
DRC and router         0 / 0           0 / 0
outline                227 x 127.71    478 x 367.42
run time               27 min (-j 6)   41 min (-j 6)
=====================  ==============  ===============

The cluster's drop is the pending tool item: the command takes each tile's
current at its whole supply pins, which the own check reproduces with the pins
left whole (3.329% and 4.118%), and reads 1.285% (VDD) and 1.348% (VSS) with
the pins cut into 5.4 um pieces::

   FAIL  ir           0 of 2 items passed, 1238 s
         fail drop/VDD: 3.3306 % (at most 2), 23.3 mV at u_tile0 (35.211, 96.56)
         fail drop/VSS: 4.1197 % (at most 2), 28.8 mV at u_tile0 (44.154, 85.623)

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``).

Not run or not judged
---------------------

``lock`` is not applicable in a clone, which has no locked copy beside it;
the working checkout's lock check passes. The antenna check has nothing to
judge on ASAP7. The surviving mutants are those of the plan, section 7.2.

The fourth cluster attempt ended::

   OPEN  ir           0 of 2 items passed, 876 s
   PASS  mutants      4 of 4 items passed, 1778 s
   SIGNOFF OPEN irc_cluster (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

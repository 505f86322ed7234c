.. ============================================================================
.. saturation_1_directed.rst : directed CYCLES saturation run of revision 3
.. ============================================================================

Saturation run 1: CYCLES at all ones
====================================

1. Method
---------

Revision 3 stops ``CYCLES`` at 0xFFFFFFFF and holds it there until the next
accepted ``OP`` write or core reset. A count reaches that value only after
2^32 - 1 busy cycles, which no simulation reaches, so the directed run loads
the counter register with a preset near the limit while an operation runs.
The model takes the same preset. For every read it gives the count after each
number of busy cycles since the preset (``Cluster.cycles_pieces`` in the
patched ``model/irc_model.py``), and the bench accepts a value only if it is
the model's count for a number of busy cycles that the ports allow: from the
read's first request flit to the last response flit, or after the end of the
operation, from its final beat to a ``STATUS`` read with busy clear.

The run is case ``saturation``, written by the patched ``model/gen_cases.py``.
It is not one of the sign-off runs, because the preset reaches inside the
design. Its top, ``tests/saturation/irc_saturation_tb.sv``, holds the
released bench and includes the preset routines of the design under test. A
LOAD whose stream is held back keeps busy set. The run covers the following:

* a preset of 0xFFFFF000 that counts on, and presets of all ones less each
  power of two from 2^0 to 2^31, read four or more cycles later, so a bit of
  the full detect stuck at one stops the count where a read sees it;
* the step from 0xFFFFFFFE to 0xFFFFFFFF and the hold while busy, read 4 to
  3,442 cycles after a preset of 0xFFFFFFF0;
* 48 presets from 0xFFFFFFFE down, each followed by a read, so that the step
  falls in 26 read windows and one read is taken in the cycle that ends with
  it (``csat_step`` fails unless one read returns 0xFFFFFFFE and one
  0xFFFFFFFF in such windows);
* two ring resets, after which the count has kept running and has reached all
  ones;
* the end of the operation at all ones, with the count held 500 cycles later,
  and an accepted ``OP`` write from all ones, whose new total must be the
  port window plus the excess of 8 (interface specification, section 5.3);
* eleven core resets from all ones in mid-operation, each released 0 to 10
  cycles after the first flit of a ``CYCLES`` read, which completes with 0 at
  the five earliest releases and ends with ERR at the others (``race_both``
  fails unless both outcomes occur).

``make checks-saturation`` runs the patched RTL and two netlists of the fix,
the synthesized ``build/irc_cluster_1250_eco2/synth/irc_cluster.v`` and the
final ``build/irc_cluster_1250_eco2/6_final.v`` (``SATURATION_SYNTH_NETLIST``
and ``SATURATION_FINAL_NETLIST``), each with the grade's tile netlist
(``SATURATION_TILE_NETLIST``) and the macro models. Each prints one line
``CHECK saturation_NAME PASS|FAIL errors reads``.

2. Presets
----------

In the RTL the variable ``u_ring.u_regs.cycles`` is forced and released in
the middle of a cycle. In a netlist the 32 counter flops are found by name
(``\u_ring.u_regs.cycles[5]$_SDFFE_PP0P_`` in the final netlist, with
``DFFHQNx1`` cells in a synthesized one) by ``tests/saturation/preset_gates.py``.
These cells have only a QN output. The kit's model keeps the state in a
sequential table that stores the complement of ``delayed_D``, its internal
copy of D, at the rising edge, so that net is forced across one edge in each
flop and the cell stores the preset through its own function. Forcing the D
pin instead forces the driving net, which other loads may share. In both
cases the register holds the preset from the same edge on, and the bench
reads it back from the variable or from the QN outputs before it goes on.

The preset mechanics were first tried on the grade's netlists of revision 2,
where the count wraps. With the model told to follow revision 2 (``make
checks-saturation-final SATURATION_REVISION=2 ...``) every read matched the
wrapped count, and with revision 3 the same netlist failed, as in the first
lines of its log::

  [104] FAIL: line 3: access 0000 00000000: response 8000 49524302, expected 8000 49524303
  [606] FAIL: CYCLES 0000001d is not the model's count for 9 to 65 busy cycles from the preset fffffffe
  CHECK saturation_final FAIL 48 100

3. Results
----------

The runs are listed below. Each netlist is named with the first 16 digits
of its SHA-256.

=========================================  =======  =====  ======  ====  ================
Design                                     Model    Reads  Errors  Time  Result
=========================================  =======  =====  ======  ====  ================
patched RTL                                rev. 3   100    0       1 s   PASS
fix final netlist (c767a283a7f8b0d2)       rev. 3   100    0       5 s   PASS
fix synthesized netlist                    rev. 3                        not run, no file
grade final netlist (a52cd696cc9b6f8a)     rev. 2   100    0       8 s   PASS
grade final netlist (a52cd696cc9b6f8a)     rev. 3   100    48      6 s   FAIL, wraps
grade synthesis (6a650cba8e818e74)         rev. 2   100    0       5 s   PASS
=========================================  =======  =====  ======  ====  ================

The tile netlist of all netlist runs was ``build/irc_tile_1250/6_final.v``
(7c2a0d6a2b617480). The read in the cycle of the step, on the RTL and on the
fix's final netlist alike::

  [7928] CYCLES preset ffffffe4 from cycle 7928
  [7992] CYCLES fffffffe during, 4 to 60 busy cycles from the preset: model ffffffe8 to ffffffff, taken after 26
  [9362] CYCLES step to all ones in 26 windows: 1 reads of fffffffe, 25 of ffffffff
  [17159] race accesses: 5 completed, 6 with an error
  CHECK saturation_final PASS 0 100

The fix's final netlist was the one in the main build folder at the time of
the run, not yet signed off, and is to be run again once the layout is final.
The synthesized netlist of the fix did not exist, so ``checks-saturation-synth``
printed ``CHECK saturation_synth FAIL no-netlist 0`` and was not run.

The nine sign-off runs pass on the patched RTL with the revision 3 bench and
model (``signoff run signoff/irc_cluster_1250_eco2.toml --only design,bench``,
13 of 13 items, 27 s).

4. Mutants
----------

``make checks-saturation-mutants`` first runs the patched RTL unchanged, then
each fault of ``tests/cases/saturation_mutants.txt`` on a copy of it, and
fails if the run passes on any. All eleven were caught, in 16 s, as listed
below.

=====================  ================================================  ==========================================
Mutant                 Change                                            First failure
=====================  ================================================  ==========================================
detect_dropped         increment on busy alone (revision 2)              wrapped read after preset 0xFFFFFFFE
detect_fe              full at 0xFFFFFFFE                                0xFFFFFFFE held after 9 busy cycles
hold_inverted          increment only at all ones                        0xFFFFF000 does not count
idle_hold_lost         at all ones, counts once busy falls               0 after the operation ended
clear_not_from_full    accepted ``OP`` write keeps all ones              4294967295 outside 35 to 116
reset_not_from_full    core reset keeps all ones                         unknown after the first reset, then all
                                                                         ones after each core reset
bit0_stuck_one         detect bit 0 stuck at one                         0xFFFFFFFE held
bit5_stuck_zero        detect bit 5 stuck at zero                        wrapped read
bit17_stuck_one        detect bit 17 stuck at one                        0xFFFDFFFF held
bit31_stuck_one        detect bit 31 stuck at one                        0x7FFFFFFF held
id_revision_2          ``ID`` left at 0x49524302                         first ``ID`` read
=====================  ================================================  ==========================================

The target was seen to fail on two bad tables. A change with the same
function (``&cycles`` to ``&cycles[31:0]``) survived and gave ``CHECK
saturation_mutants FAIL 0 1``, and a text absent from the RTL gave ``CHECK
saturation_mutants FAIL no-mutants 0``. The RTL check failed on the revision 2
case (``CHECK saturation_rtl FAIL 24 100``), and the netlist check failed
without a netlist (``FAIL no-netlist``) and on a netlist without the counter
(``counter bits without a flop``). The bench alone, without the wrapper,
fails the case at its first preset (``CYCLES preset not taken: the bench
runs without its preset wrapper``).

5. Coverage
-----------

The simulator's two-state build writes no coverage counts, so ``make
checks-saturation-coverage`` builds the directed RTL run with Verilator
(``--coverage-line --coverage-expr``, 4 threads, 32 s in all) and passes only
if every point of the counter block in ``irc_regs`` is reached. The counts of
the run are listed below.

==========================================  =======  ======================================
Point                                       Count    Meaning
==========================================  =======  ======================================
``busy && !cycles_full``, if arm            4,343    increments
same, else arm (hold)                       11,909   cycles without an increment
expression term ``cycles_full == 1``        7,649    cycles held at all ones
expression term ``busy == 0``               5,150    idle cycles
``op_accept`` arm                           14       clears by an ``OP`` write
``!rst_n`` arm                              1,334    cycles in core reset
==========================================  =======  ======================================

All 13 points of the block were reached (``CHECK saturation_coverage PASS 0
13``). Of the whole module the run alone reaches 28 of 45 line points and 48
of 51 branch points, since it writes no configuration register. The same
check on the sign-off run ``cycles`` fails, because the count never reaches
all ones there (``CHECK saturation_coverage FAIL 1 13``).

6. The run as an extra bench of the sign-off command
----------------------------------------------------

On a copy of the fix's configuration with the run added as an
``[[extra_bench]]`` (``inc = ["tests/saturation/rtl"]``, plusarg
``+test=saturation``), ``--only design,bench,coverage,mutants`` took
2 min 27 s and printed::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        13 of 13 items passed, 48 s
  PASS  coverage     5 of 5 items passed, 57 s
          note: lines: 99.9% by the design's own bench alone, which is what binds at a release
          note: branches: 99.8% by the design's own bench alone, which is what binds at a release
  ERROR mutants      2 of 3 items passed, 143 s
          error run: the bench does not build: %Error: tests/saturation/rtl/cycles_register.svh:13:21: Can't find definition of 'u_ring' in dotted scope/variable: 'bench.dut.u_ring'

The coverage group built and ran the extra bench (``BENCH PASS``). The
mutants group builds its benches on a flattened copy of the design in which
no register keeps its name, so a deposit cannot reach the counter there, and
the group errs. The configuration therefore has no extra bench, and the
directed run stands as the project's own check.

7. Not covered
--------------

* The synthesized netlist of the fix was not run, and the final one only in
  the state it had before sign-off.
* Netlists run without cell timing. The preset relies on the kit model's
  ``delayed_D`` net, which ``preset_gates.py`` requires in every counter cell.
* A count from zero up to the limit is never simulated. Every count starts
  from a preset, so carries from below 0xFFFFF000 rest on Formal run 1,
  which proved the increment from any count on revision 2 and has no
  property for the stop at all ones.
* The cycle in which the core takes a read is bounded at the ports to a
  window of about 56 cycles. The read in the saturating cycle is identified
  through the sweep, not observed inside the design.
* The mutants run on the RTL only. Coverage comes from a two-state build,
  in which the reset race ended with 6 completed reads and 5 errors instead
  of 5 and 6.

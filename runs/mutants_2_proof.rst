.. ============================================================================
.. mutants_2_proof.rst : equivalence proofs of the surviving mutants
.. ============================================================================

Mutant run 2: proofs for the survivors
======================================

1. Method
---------

The four mutants that survive the sign-off draw (plan, section 7.2) were taken
to SymbiYosys. Each proof is a miter: the real unit and a mutated copy get the
same inputs, and the miter asserts that their outputs agree. The copy is made
at run time by ``formal/mutate.py`` from ``rtl/`` into the build folder, with
the unit renamed and one exact text change, so only the mutated unit differs.
``make formal-mutants`` (``mk/formal.mk``) runs every claimed proof and every
fault run into ``FORMAL_DIR`` and fails unless each proof passes and each fault
run ends with a counterexample. A fault run repeats a miter on a mutant that
changes the outputs, to show that the miter and its assumptions can fail.

The engine is ``smtbmc yices`` in ``mode prove`` (k-induction), so a pass
covers every reachable state. Each run was time-boxed at 20 minutes. No test
was added to the tile bench, because no mutant was found observable.

2. LZC mutants of the FMA
-------------------------

The tile draw's mutant sticks the inverter of LZC input bit 59 in
``u_fma1``. In the mutated netlist that inverter drives only the level-0 zero
flag of bits 59:58, and the count of the pair takes bit 59 from a second
inverter, so the copy sets that one flag to ``~value[58]``. The cluster draw's
mutant inverts the level-0 zero flag of bits 41:40 in ``u_tile2.u_fma1``. Both
copies change ``irc_fma64_lzc`` inside a renamed ``irc_fma64``. The miter holds
one FMA and its copy, and every FMA of every tile has the same surroundings,
so one proof covers the instance that was drawn.

The FMA is a pipeline of ten register stages with no feedback. The miter
starts from an arbitrary state and checks ``result`` and ``flags`` in every
cycle with ``out_valid``, from the tenth cycle on, when every register is set
by the inputs alone. The assumptions are listed below.

=====  ======================================================  ==============================
No.    assumption                                              status
=====  ======================================================  ==============================
F1     The quarters that arrive two cycles after an issue      follows from the slices
       sum to a product below 2^106, and to at least 2^52      computing the operand halves'
       when one operand is normal and the other not zero.      products, not proved formally
F2     The tile uses an FMA's result and flags only in         the tile's own assertion
       cycles with ``out_valid``.                              ``a_fma_aligned``, simulation
F3     The FMA clock runs from an issue to its result.         unit clock gate, by design
=====  ======================================================  ==============================

The first set-up timed out at 20 minutes on both mutants. The quarter arrays
of the two copies stayed as separate memories, so the solver had to prove the
two sum pipelines equal. With ``memory_map`` ahead of ``opt -full`` the copies
share every stage up to cycle 12, and the same miter passes. A lemma on the
real FMA (``magnitude``, 3 s) gives the reason: at cycle 11 a nonzero
magnitude has a bit at or above frame bit 55, which is LZC input bit 94,
unless it is the product's sticky bit alone with the exponent marker at input
bit 254. Both mutants change the count only when the leading input bit lies
at or below bit 59.

Three fault runs were made. The miter against ``group_zero[116]`` stuck at
0 (tile draw mutant 22, caught by the ``resid`` run) fails at step 10.
Without F1 the lemma fails at step 7 and the miter against the bit-59 mutant
fails at step 10, so F1 carries the proof.

::

  SBY 18:17:06 [fma_lzc_pair59] summary: Elapsed clock time [H:MM:SS (secs)]: 0:05:11 (311)
  SBY 18:17:06 [fma_lzc_pair59] summary: successful proof by k-induction.
  SBY 18:25:11 [fma_lzc_pair40] summary: Elapsed clock time [H:MM:SS (secs)]: 0:08:04 (484)
  SBY 18:25:11 [fma_lzc_pair40] summary: successful proof by k-induction.
  SBY 18:26:13 [fma_lzc_bit116] summary:   failed assertion fma_miter._witness_.check_7797 at fma_miter.sv:126.9-126.41 step 10
  SBY 18:26:16 [fma_lzc_magnitude_free] summary:   failed assertion fma_miter._witness_.check_7786 at fma_miter.sv:112.7-112.78 step 7

3. Norm done outside RESID
--------------------------

The mutant passes tile 3's ``rs_done`` to ``u_norm`` outside RESID. The
miter holds ``irc_ctrl`` and ``irc_norm`` twice and repeats the top's gating,
ungated for bit 3 in the copy (``mutate.py`` checks that
``irc_cluster.sv`` still connects the norm this way). The norm's outputs go to
the controller alone, so the controller's outputs are compared, and all of
its other inputs are left free. The only assumption is a reset in the first
cycle. Free inputs cover anything the rest of the cluster can drive, so the
proof holds in the closed loop.

``abc pdr`` without help timed out at 20 minutes. The miter then asserts the
controller's internal state equal and, inside a RESID after its start cycle,
the norm's state equal, with ``pair_q``, ``max_norm`` and ``converged`` equal
once ``settle_q`` shows they were computed after the start. These are proved
with the rest, and k-induction passes at depth 4 in 3 s. The fault run
(``max_norm`` bit 26 stuck at 1, cluster draw mutant 9, caught by the
``reset`` run) is a bounded run of 12 steps from reset on the outputs alone,
and fails at step 8 on ``STATUS.converged``.

::

  SBY 18:25:15 [norm_done3] summary: successful proof by k-induction.
  SBY 18:26:39 [norm_bit26] summary:   failed assertion norm_miter._witness_.check_448 at norm_miter.sv:195.7-195.45 step 8

4. Result queue last flag
-------------------------

The mutant reads ``head_last`` of tile ``current_tile_q ^ 2`` in RESID. The
miter holds ``irc_ctrl`` and ``irc_res_out`` twice with the RTL's own queue
assertions removed. It was not decided. The runs are listed below.

=============================================  ====================  =================
set-up                                         engine                result
=============================================  ====================  =================
tiles send between command and last result     abc pdr               timeout, 20 min,
within credits, OP written only when idle                            frame 19
tiles free, queues empty at every start,       smtbmc yices,         base case passed
data compared, entries written since the       k-induction depth 4   to depth 4,
start tracked and asserted                                           induction timeout
=============================================  ====================  =================

The first run also carried the RTL's own ``queue_not_full`` assertions, which
the second set-up removes. The second run is the one cut-down allowed, and it
left the mutant standing. A miter that compares only the read state and
leaves the data out would be the next step, since the data entries are
written alike in both. The fault run of this miter (final beat marked on
tile 2's last result) is kept in ``formal/res_out.sby`` but is not run by
``make formal-mutants``.

5. Summary
----------

The results of the last ``make formal-mutants`` run are listed below.

=====================================  ============  ==========  ========================
mutant                                 result        runtime     fault run
=====================================  ============  ==========  ========================
LZC pair 59:58 (tile, FMA 1)           proved        311 s       bit 116, counterexample
LZC pair 41:40 (tile 2, FMA 1)         proved        484 s       bit 116, counterexample
Norm takes tile 3's done outside       proved        3 s         max-norm bit 26,
RESID                                                            counterexample
Result queue last flag of tile ^ 2     not decided   2 x 20 min  not run
=====================================  ============  ==========  ========================

The whole target took 15 minutes and printed the summary below.

::

  fma_lzc:magnitude      PASS     expected PASS  ok
  fma_lzc:pair59         PASS     expected PASS  ok
  fma_lzc:pair40         PASS     expected PASS  ok
  norm:done3             PASS     expected PASS  ok
  fma_lzc:bit116         FAIL     expected FAIL  ok
  fma_lzc:magnitude_free FAIL     expected FAIL  ok
  fma_lzc:pair59_free    FAIL     expected FAIL  ok
  norm:bit26             FAIL     expected FAIL  ok

The draw itself is unchanged: three of the four survivors are now shown
equivalent, and the fourth stays listed in the plan as believed equivalent.
Not checked formally are F1, which rests on the slices and the crossbar, and
F2, which rests on the tile's simulation assertion. The tile bench was not
changed and not rerun.

.. ============================================================================
.. formal_2_saturation.rst : formal check of the saturating CYCLES count
.. ============================================================================

Formal run 2: saturating CYCLES count of revision 3
===================================================

1. Method
---------

The fix level ``irc_cluster_1250_eco2`` stops the ``CYCLES`` count at
``0xFFFFFFFF`` and reads ``ID`` as ``0x49524303`` (revision 3, interface
specification, sections 5.2 and 5.3). The proof of formal run 1 is extended to
it and keeps proving revision 2. ``make formal-cycles`` makes the patched
sources of both levels (``make eco-sources eco2-sources``) and runs the proof
in two folders under ``build/formal_cycles``. Folder ``rev2`` holds the
patched RTL of ``irc_cluster_eco1``, which ``irc_cluster_1250`` shares, and
folder ``rev3`` that of the fix level. Each folder has its own mutants and a
one-line ``revision.svh`` that gives the revision that the properties expect.
The two revisions run side by side and the tasks of one revision one at a
time, so no more than four solver processes run at once. Every task has a time
box of 120 s (150 s for the whole ``sby`` call).

The tasks whose property depends on the revision are listed below. The
others (clear, hold, reset, read, accept, node and the cover runs) are those
of formal run 1 and run on the RTL of each revision.

=====  ===========================  ================================  ================================
Task   Property                     Revision 2                        Revision 3
=====  ===========================  ================================  ================================
count  ``count_busy``               one more after a busy cycle,      one more after a busy cycle
                                    modulo 2^32                       below ``0xFFFFFFFF``
wrap   ``wrap``                     ``0xFFFFFFFF`` and a busy cycle   not run
                                    give 0
full   ``full_busy``                not run                           ``0xFFFFFFFF`` and a busy cycle
                                                                      give ``0xFFFFFFFF``
id     ``id_header``, ``id_high``,  response to an ``ID`` read        response to an ``ID`` read
       ``id_low``                   carries ``0x49524302``            carries ``0x49524303``
=====  ===========================  ================================  ================================

The counter rules are proved by k-induction from an arbitrary state, so the
count starts at any of the 2^32 values. Count, full and hold together give the
saturation from any count. Every busy cycle adds one up to ``0xFFFFFFFF``,
which is then kept in busy and idle cycles alike. Only an accepted ``OP``
write (clear) or a cycle with ``rst_n`` low (reset) leaves it, and both give
zero. The read proof shows that a read of 0x18 returns the count of the cycle
in which the core takes it. A read taken in the busy cycle in which the count
is ``0xFFFFFFFE`` therefore returns ``0xFFFFFFFE``, and every later read
returns ``0xFFFFFFFF``.

The ``ID`` check is new. It runs on ``irc_ring_node`` from a ring reset and is
proved by PDR. The wrapper finds the node's own response to a read of address
0 from the node's start of response and checks its three flits at
``ring_out``. They must be the header ``0x8000`` (RESP, read, no ERR, HOP 0,
ADDR 0), then ``ID[31:16]`` and ``ID[15:0]``.

The revision 3 cover run reaches a saturating step (``0xFFFFFFFE`` to
``0xFFFFFFFF``), a busy cycle at ``0xFFFFFFFF`` that keeps it, a clear from
``0xFFFFFFFF``, a read returning ``0xFFFFFFFE`` while the count has already
become ``0xFFFFFFFF``, and a read of ``0xFFFFFFFF`` while busy. The node cover
run of both revisions reaches an ``ID`` response at step 8.

2. Fault runs
-------------

Each fault run repeats one property on a copy of the patched RTL with one
exact text change. Every proof of revision 3 has a fault run on the same
property. The counterexamples of revision 3 are listed below.

===========  ================================================  ===========  ====  ================================
Task         Change                                            Fails        Step  Trace
===========  ================================================  ===========  ====  ================================
wrapping     increment gated by busy alone, the counter of     full_busy    1     ``0xFFFFFFFF``, busy, gives 0
             revision 2
stop_fffe    full flag taken from bits 31:1, so the count      count_busy   1     ``0xFFFFFFFE``, busy, stays
             stops at ``0xFFFFFFFE``
clear_full   clear gated by the full flag, so an ``OP`` write  clear_start  1     ``0xFFFFFFFF`` kept with the
             does not clear ``0xFFFFFFFF``                                        start pulse
no_reset     count kept through a core reset                   reset        1     0x80000000 after ``rst_n`` low
free_run     counts idle cycles as well, up to all ones        hold_idle    1     0 to 1 with busy low
read17       a read of 0x18 returns bits 16:0 alone            read         1     count 0x80000000 read as 0
node_write   node hands ``CYCLES`` writes to the core          write_index  5     write with index 8
id_rev2      ``ID`` left at ``0x49524302``                     id_low       8     flits ``0x8000``, ``0x4952``,
                                                                                  ``0x4302``
accept_free  accept run without the node's rule                accept       5     write to index 8 taken as ``OP``
===========  ================================================  ===========  ====  ================================

The fault runs of revision 2 are those of formal run 1 with the same failing
properties and steps, and one more. In id_rev1 ``ID`` is left at
``0x49524301``, and ``id_low`` fails at step 8.

The target was seen to fail on the bad inputs listed below. Each ended with
exit status 2.

=====================================================  =====================================================
Input                                                  Result
=====================================================  =====================================================
``SBY=false``                                          every run NONE, ``CHECK formal_cycles FAIL 0 42``
``FORMAL_CYCLES_TIMEOUT=0.05``                         every run NONE, ``CHECK formal_cycles FAIL 0 42``
wrapping listed as a proof                             ``rev3_wrapping FAIL expected PASS``,
(``FORMAL_CYCLES_PASS_3=wrapping``)                    ``CHECK formal_cycles FAIL 29 31``
wrapping run on a mutant that keeps ``full_busy``      ``rev3_wrapping PASS expected FAIL``,
(``FORMAL_CYCLES_FAULTS_3=wrapping:cycles_read17``)    ``CHECK formal_cycles FAIL 34 35``
revision 2 RTL in the revision 3 folder, with the      rev3_full fails ``full_busy`` at step 1, rev3_id
fault list cut to no_reset                             fails ``id_low`` at step 8, rev3_reach leaves
                                                       ``reach_full`` unreached, ``CHECK formal_cycles FAIL
                                                       32 35``
=====================================================  =====================================================

The last case shows that the revision 3 proof rejects the wrapping counter as
a whole level, not only as a mutant. Its full fault list cannot run there,
since the revision 3 mutants find no match in the revision 2 RTL and stop the
set-up.

Two set-ups failed on the way. The first side-by-side loop started the change
of folder inside the first background job. The second revision's loop found
no folder, and the target printed ``CHECK formal_cycles FAIL 0 42``. A single
``sby -j 2`` call with all 21 revision 3 tasks ended with 8 tasks in TIMEOUT
(accept_free after 121 s of clock time and 5 s of process time), because the
time box also counts the wait for a job slot. Every task is therefore a
``sby`` call of its own. The cover count of a failed cover run included the
line of the unreached cover, and now counts reached covers only.

3. Results
----------

``make formal-cycles`` from an empty build folder at commit 7f68618 took 35 s.
The patched sources of both levels took 21 s and the 42 runs 14 s. It printed
the lines below.

::

  rev2_clear         PASS    expected PASS   0.5 s  ok    k-induction
  rev2_count         PASS    expected PASS   0.4 s  ok    k-induction
  rev2_hold          PASS    expected PASS   0.5 s  ok    k-induction
  rev2_wrap          PASS    expected PASS   0.4 s  ok    k-induction
  rev2_reset         PASS    expected PASS   0.4 s  ok    k-induction
  rev2_read          PASS    expected PASS   0.5 s  ok    k-induction
  rev2_accept        PASS    expected PASS   0.4 s  ok    pdr
  rev2_node          PASS    expected PASS   0.4 s  ok    k-induction
  rev2_id            PASS    expected PASS   0.6 s  ok    pdr
  rev2_reach         PASS    expected PASS   0.5 s  ok    covers reached 4
  rev2_accept_reach  PASS    expected PASS   0.4 s  ok    covers reached 1
  rev2_node_reach    PASS    expected PASS   0.5 s  ok    covers reached 3
  rev2_carry20       FAIL    expected FAIL   0.4 s  ok    count_busy at step 1
  rev2_saturate      FAIL    expected FAIL   0.4 s  ok    wrap at step 1
  rev2_no_clear      FAIL    expected FAIL   0.4 s  ok    clear_start at step 1
  rev2_no_reset      FAIL    expected FAIL   0.4 s  ok    reset at step 1
  rev2_free_run      FAIL    expected FAIL   0.4 s  ok    hold_idle at step 1
  rev2_read17        FAIL    expected FAIL   0.4 s  ok    read at step 1
  rev2_node_write    FAIL    expected FAIL   0.5 s  ok    write_index at step 5
  rev2_id_rev1       FAIL    expected FAIL   0.8 s  ok    id_low at step 8
  rev2_accept_free   FAIL    expected FAIL   0.7 s  ok    accept at step 5
  rev3_clear         PASS    expected PASS   0.4 s  ok    k-induction
  rev3_count         PASS    expected PASS   0.5 s  ok    k-induction
  rev3_full          PASS    expected PASS   0.5 s  ok    k-induction
  rev3_hold          PASS    expected PASS   0.4 s  ok    k-induction
  rev3_reset         PASS    expected PASS   0.5 s  ok    k-induction
  rev3_read          PASS    expected PASS   0.5 s  ok    k-induction
  rev3_accept        PASS    expected PASS   0.4 s  ok    pdr
  rev3_node          PASS    expected PASS   0.5 s  ok    k-induction
  rev3_id            PASS    expected PASS   0.5 s  ok    pdr
  rev3_reach         PASS    expected PASS   0.6 s  ok    covers reached 7
  rev3_accept_reach  PASS    expected PASS   0.4 s  ok    covers reached 1
  rev3_node_reach    PASS    expected PASS   0.6 s  ok    covers reached 3
  rev3_wrapping      FAIL    expected FAIL   0.4 s  ok    full_busy at step 1
  rev3_stop_fffe     FAIL    expected FAIL   0.4 s  ok    count_busy at step 1
  rev3_clear_full    FAIL    expected FAIL   0.4 s  ok    clear_start at step 1
  rev3_no_reset      FAIL    expected FAIL   0.4 s  ok    reset at step 1
  rev3_free_run      FAIL    expected FAIL   0.4 s  ok    hold_idle at step 1
  rev3_read17        FAIL    expected FAIL   0.4 s  ok    read at step 1
  rev3_node_write    FAIL    expected FAIL   0.4 s  ok    write_index at step 5
  rev3_id_rev2       FAIL    expected FAIL   0.8 s  ok    id_low at step 8
  rev3_accept_free   FAIL    expected FAIL   0.7 s  ok    accept at step 5
  CHECK formal_cycles PASS 42 42

The grade's target check (``make checks-formal-cycles``) reads these lines
unchanged and wrote ``CHECK formal_cycles PASS 42 42`` to its results. The
comparison with formal run 1 is listed below.

========================  =============================  =====================================
Item                      Formal run 1                   Formal run 2
========================  =============================  =====================================
levels                    revision 2                     revision 2 and revision 3
count limit               wrap at 2^32                   wrap (revision 2), saturation from
                                                         any count (revision 3)
``ID`` read               not checked                    header and both data flits, per
                                                         revision
runs                      19, all right                  42, all right
time, empty build folder  22 s                           35 s
========================  =============================  =====================================

4. Not checked
--------------

The following stay outside the proof:

* The limits of formal run 1 (section 5) hold for both revisions. The reset
  synchronizer, the busy window of each operation, the crossing of the read
  data to ``ring_clk`` and the gate netlists are not in the proof.
* The proof shows the step rules from any count. That the count of
  ``0xFFFFFFFF`` follows exactly 2^32 - 1 busy cycles after a clear is their
  consequence and was not run as a trace, which no bounded run could reach.
* The cover runs start from an arbitrary state. Saturation was not reached
  from a reset.
* The clear_full fault fails the start pulse form, ``clear_start``. As in
  formal run 1, no fault run fails the ring side form, ``clear``, alone.
* The ``ID`` check finds the node's own response from the node's internal
  start of response and command registers, so a fault in those registers,
  such as a wrongly latched address, is outside it.
* The bench and model of the fix level are not run here.

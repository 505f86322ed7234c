.. ============================================================================
.. formal_1_cycles.rst : formal check of the CYCLES counter rule
.. ============================================================================

Formal run 1: CYCLES counter rule
=================================

1. Method
---------

The ``CYCLES`` counter of release 1.1 sits in ``irc_regs`` of the patched RTL
(``eco/irc_cluster_eco1/rtl.patch``). The bench reaches counts of up to 66,569
only, so bits 17 to 31 and the wrap had not been exercised (ECO run 1). The rule
of the interface specification (sections 5.3, 5.4 and 6) is now checked with
SymbiYosys on ``irc_regs`` alone, with every input free. The wrapper
``formal/cycles_props.sv`` instantiates the unit and reads the counter by its
register name, because it has no port. Each property is a task of its own in
``formal/cycles.sby``, selected by a define. ``make formal-cycles``
(``mk/formal.mk``) runs ``make eco-sources``, copies the patched RTL and the
mutants made by ``formal/mutate.py`` into ``build/formal_cycles`` and runs
every task with a time box of 120 s (150 s for the whole ``sby`` call).

The counter rules assume no reset. They are proved by k-induction
(``smtbmc yices``, depth 2) from an arbitrary state, so the count starts at
any of the 2^32 values. The properties are listed below.

============  ===============================================  ==============  ===========
Task          Property                                         Start           Engine
============  ===============================================  ==============  ===========
clear         count is zero after an accepted ``OP`` write     arbitrary       k-induction
              and after every start pulse (``op_write``)
count         one more after a busy cycle, modulo 2^32         arbitrary       k-induction
hold          unchanged after an idle cycle                    arbitrary       k-induction
wrap          0xFFFFFFFF and a busy cycle give 0               arbitrary       k-induction
reset         zero after a cycle with ``rst_n`` low            arbitrary       k-induction
read          a read of 0x18 returns the count of the cycle    arbitrary       k-induction
              in which the core takes it (``ack_rdata``)
accept        start pulse exactly when the ring side sees an   core reset      abc pdr
              accepted ``OP`` write
node          the ring node never hands a write with index     ring reset      k-induction
              bit 3 set to the core
============  ===============================================  ==============  ===========

Count and hold apply when ``rst_n`` was high and no ``OP`` write was accepted.
Busy and an accepted ``OP`` write never fall in the same cycle, because the
write ends with ERR while busy is set.

2. Accepted OP write
--------------------

The clear rule takes an accepted ``OP`` write as the ring side sees it: ack
rises without ERR, and the descriptor of the cycle before was a write to index
0 (address 0x10). The count and hold rules cannot use this form from an
arbitrary state. A handshake state with ack high in IDLE is unreachable, but
there the core takes a write that the ring side never sees acknowledged, and
the count is cleared. These two rules therefore take the start pulse to the
controller as the mark of an accepted write, and the accept run proves that
the pulse and the ring side's view agree in every state reachable from a core
reset.

The accept run needs one assumption: the descriptor never holds a write with
index bit 3 set. The core decodes index bits 2:0 for writes, so a write to
0x18 reaching it would be taken as an ``OP`` write. Without the assumption
(``accept_free``) PDR finds that case at step 5, a write to index 8 answered
without ERR and followed by the start pulse. The ring node ends every write to
0x18 with ERR itself, and the node run proves the assumption on
``irc_ring_node`` from a ring reset. Its covers show a read of 0x18 (index 8)
and an ``OP`` write reaching the core at step 5.

3. Fault runs
-------------

Each fault run repeats one property on a copy of the patched RTL with one
exact text change. Every proof has a fault run on the same property, so a
property lost from its task would show up as a fault run that passes. The
counterexamples are listed below.

===========  ==============================================  ===========  ====  ================================
Task         Change                                          Fails        Step  Trace
===========  ==============================================  ===========  ====  ================================
carry20      carry into bit 20 lost                          count_busy   1     0x000FFFFF, busy, gives 0
saturate     stops at 0xFFFFFFFF                             wrap         1     0xFFFFFFFF, busy, stays
no_clear     count kept on an accepted ``OP`` write          clear_start  1     0x80000000 kept with the start
                                                                                pulse
no_reset     count kept through a core reset                 reset        1     0x80000000 after ``rst_n`` low
free_run     counts idle cycles                              hold_idle    1     0 to 1 with busy low
read17       a read of 0x18 returns bits 16:0 alone          read         1     count 0x80000000 read as 0
node_write   node hands ``CYCLES`` writes to the core        write_index  5     write with index 8
accept_free  accept run without the node's rule              accept       5     write to index 8 taken as ``OP``
===========  ==============================================  ===========  ====  ================================

The bench cannot reach carry20 or saturate, which depart from the rule only
at counts of 2^20 - 1 and 2^32 - 1. Nor can it reach read17, since 66,569 is
below 2^17. A 16-bit counter was
caught by the bench in ECO run 1.

The target itself was seen to fail three times. With ``SBY=false`` every run
ended without a verdict and the target printed ``CHECK formal_cycles FAIL 0 19``
with exit status 2. With carry20 listed as a proof it printed
``carry20 FAIL expected PASS ... WRONG`` and ``CHECK formal_cycles FAIL 2 3``.
The first set-up ran node_write at depth 2, too short to reach a frame.
SymbiYosys returned UNKNOWN, the target counted it as wrong, and the depth
was raised to 12.

4. Results
----------

The comparison with the bench is listed below.

========================  ===============================  =========================================
Item                      Bench (ECO run 1)                Formal run 1
========================  ===============================  =========================================
counts covered            up to 66,569                     every value of 2^32
bits 17 to 31             not exercised                    proved (count, hold, read)
wrap at 2^32              not exercised                    proved (wrap)
clear, hold, reset        exact excess and fault copies    proved from an arbitrary state
carry cut at bit 20       not reachable                    counterexample at step 1
read of bits 16:0 alone   not reachable                    counterexample at step 1
========================  ===============================  =========================================

``make formal-cycles`` from an empty build folder took 22 s, of which the
patched sources took 11 s and the 19 runs 8.2 s. It printed the lines below.

::

  clear         PASS    expected PASS   0.5 s  ok    k-induction
  count         PASS    expected PASS   0.4 s  ok    k-induction
  hold          PASS    expected PASS   0.4 s  ok    k-induction
  wrap          PASS    expected PASS   0.5 s  ok    k-induction
  reset         PASS    expected PASS   0.5 s  ok    k-induction
  read          PASS    expected PASS   0.5 s  ok    k-induction
  accept        PASS    expected PASS   0.5 s  ok    pdr
  node          PASS    expected PASS   0.4 s  ok    k-induction
  reach         PASS    expected PASS   0.5 s  ok    covers reached 4
  accept_reach  PASS    expected PASS   0.4 s  ok    covers reached 1
  node_reach    PASS    expected PASS   0.4 s  ok    covers reached 2
  carry20       FAIL    expected FAIL   0.3 s  ok    count_busy at step 1
  saturate      FAIL    expected FAIL   0.5 s  ok    wrap at step 1
  no_clear      FAIL    expected FAIL   0.3 s  ok    clear_start at step 1
  no_reset      FAIL    expected FAIL   0.3 s  ok    reset at step 1
  free_run      FAIL    expected FAIL   0.4 s  ok    hold_idle at step 1
  read17        FAIL    expected FAIL   0.4 s  ok    read at step 1
  node_write    FAIL    expected FAIL   0.4 s  ok    write_index at step 5
  accept_free   FAIL    expected FAIL   0.6 s  ok    accept at step 5
  CHECK formal_cycles PASS 19 19

The cover run ``reach`` reaches a wrap, a hold of a count with bit 31 set, a
clear of such a count and a read of 0x18 with bits 20 and 31 set, so no antecedent
of the counter rules is empty. ``accept_reach`` reaches an accepted ``OP``
write after a core reset at step 5.

5. Not checked
--------------

The following stay outside the proof:

* ``rst_n`` of ``irc_regs`` is the synchronized core reset. The reset
  synchronizer and the asynchronous assertion at the pin are not included.
* ``busy`` is a free input. The proof shows that ``CYCLES`` counts the cycles
  in which ``STATUS`` reads busy, since both take the same port. The busy
  window of each operation (the relations of section 5.3) rests on the bench.
* The read proof ends at ``ack_rdata``. The crossing to ``ring_clk``, the
  node's response register and the response frame are not in it.
* The node run checks only that no write with index bit 3 reaches the core.
  That the index is address bits 3:0 is seen in its covers, not proved.
* The accept and node runs hold only in states reachable from their resets.
  The counter rules need neither, but the link from the start pulse to the
  ring side's view of an ``OP`` write rests on the accept run.
* The no_clear fault fails ``clear_start``, the start pulse form. The ring
  side form, ``clear``, is shown to be reachable by the cover run, but no
  fault run fails on it alone.
* The properties read the counter by its register name (``u_regs.cycles``).
  A renamed register stops the elaboration, which the target counts as a
  failure.
* The gate netlist is not checked here. The ECO netlist was shown equivalent
  to the patched RTL in sign-off run 7.

.. ============================================================================
.. ci_1_time.rst : continuous-integration steps side by side
.. ============================================================================

CI run 1: steps side by side
============================

Cause
-----

The last clean CI run took 33 minutes against the aim of 30. Its steps ran
one after another, and the sign-off command's runs inside them one level after
the other::

   ci: synth      PASS     49 s
   ci: function   PASS    682 s
   ci: layout     PASS    212 s
   ci: gate       PASS    393 s
   ci: slack      PASS    352 s
   ci: equiv      PASS     29 s
   ci: early      PASS    274 s
   ci: floorplan  PASS     13 s
   ci: reset      PASS      2 s

Only synthesis has to come first, and only the layout gate, slack, early,
equivalence and floorplan steps need the layout.

Fix
---

``make ci`` now runs each step as a make target whose prerequisites are the
steps it needs, at most five at a time (``CI_JOBS``), with the function,
gate, slack and early steps split by level. The layout keeps its pinned
eight threads, so CI builds exactly the layout that every other run builds,
and the steps beside it take four (``CI_STEP_THREADS``). A step whose needed
step failed fails without running, every other step still runs, and each
step's log is printed as it ends. No step was dropped.

Results
-------

A clean clone of commit 9d6ca84, with an empty HOME, passed ``.ci/run`` in
11 minutes 58 seconds, while the cluster's whole sign-off run of sign-off
run 5 used six more cores on the same machine::

   ci: synth                PASS     40 s
   ci: function-irc_tile    PASS    222 s
   ci: function-irc_cluster PASS    678 s
   ci: layout               PASS    233 s
   ci: gate-irc_tile        PASS    107 s
   ci: gate-irc_cluster     PASS    308 s
   ci: slack-irc_tile       PASS    333 s
   ci: slack-irc_cluster    PASS    315 s
   ci: equiv                PASS     34 s
   ci: early-irc_tile       PASS    144 s
   ci: early-irc_cluster    PASS    124 s
   ci: floorplan            PASS     10 s
   ci: reset                PASS      1 s
   ci: wall time 718 s

===================  ==========  ==========
figure               before      after
===================  ==========  ==========
wall time            2,005 s     718 s
longest path         all steps   synthesis, then the cluster's function step
===================  ==========  ==========

The cluster's function step (design, bench, coverage and mutants) now sets
the time, 678 s after synthesis. The run was not repeated on an idle machine.
Beside the cluster's whole sign-off run it used enough memory that the kernel
killed that sign-off run (sign-off run 5, third attempt), so a whole sign-off
and a CI run should not share this machine.

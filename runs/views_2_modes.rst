.. ============================================================================
.. views_2_modes.rst : timing views of each mode
.. ============================================================================

Views run 2: timing views of each mode
======================================

Cause
-----

Every Liberty view of the hand-off was written from the func constraints. The
cluster's func constraints hold ``test_mode`` low, so ``rst_n`` and
``ring_rst_n`` reach only their synchronizers. In shift mode ``test_mode`` is
high, both pins bypass the synchronizers and reach every register that they
reset, bounded at 869.5 ps from the pin. The hand-off check compared only the
func views with their level. In shift mode it judged the budgets with the func
view's arcs against the level's shift timing, and left the reset arcs out as
optimistic. On a build of release 1.1, at SS::

   not judged: rst_n fall setup clk: path in the shift timing of the level without an arc in the view
   optimistic: ring_rst_n rise setup ring_clk +708.53 ps through the view, +421.67 ps in the level
   optimistic: rst_n rise setup clk +767.80 ps through the view, +141.36 ps in the level
   CHECK handoff_budget_irc_cluster_shift_ss PASS +53.55 0

On the layouts of sign-off run 6 the same arc read +767 ps through the view
against +147 ps at the level.

Fix
---

* ``flow/common/abstract.tcl`` takes ``VIEW_MODE`` (func by default). A view
  of another mode is written from ``constraints/LEVEL_MODE.sdc``, or the file
  in ``VIEW_SDC``, without ``set_driving_cell`` and one corner a session, as
  ``LEVEL_shift_CORNER.lib`` with a library of the same name. The func views
  keep their names. The tile's, the released cluster's and the ECO level's
  func views and LEF were written again with the new script and are identical
  to the old ones (``sha256sum``), so the cluster's layout stamps, which hash
  the tile's func views, are unchanged.
* ``make views`` (``mk/views.mk``) writes the shift views of every delivered
  level from its build level's ``6_final`` database. The cluster's shift view
  reads the tile's shift views, because in shift mode the tiles run in shift
  mode too. The tile has no ``test_mode`` pin and its views already keep the
  ``scan_en`` arcs, so its two modes' views carry the same port arcs and
  differ only in their names and the minimum period of ``clk`` (965.46
  against 869.50 ps at SS).
* The hand-off delivers both modes' views, and the manifest gives each view's
  build level, mode and corner.
* ``make handoff-check`` compares each view with its own level's timing in the
  view's mode within 5 ps, and judges that mode's port budgets on it. The
  cluster is timed there with the tile's delivered views of the same mode.
* ``make handoff-check-fault`` runs the shift check at the cluster's SS corner
  on the func view, which must fail on ``rst_n``.
* The hand-off's rules name each delivered level's build level, module and
  block in variables, so that another speed grade is added by setting them.

Results
-------

The table below gives, per level, mode and corner, the largest difference in
ps between the view and the level's timing in that mode, before with the func
view and after with the view of the mode, and the worst port arc through the
view after. Both columns come from one build of release 1.1 (views run 2).

=============  =====  ======  =========================  ===========================  ====================================
Level          Mode   Corner  Before                     After                        Worst arc after (ps)
=============  =====  ======  =========================  ===========================  ====================================
irc_tile       func   SS      0.61                       0.61                         +5.02 (``scan_in[5]`` hold)
irc_tile       func   TT      0.49                       0.49                         +20.72 (``rs_norm[25]`` output min)
irc_tile       func   FF      0.37                       0.37                         +9.80 (``rs_norm[25]`` output min)
irc_tile       shift  SS      0.61                       0.61                         +5.02 (``scan_in[5]`` hold)
irc_tile       shift  TT      0.49                       0.49                         +20.72 (``rs_norm[25]`` output min)
irc_tile       shift  FF      0.37                       0.37                         +9.80 (``rs_norm[25]`` output min)
irc_cluster    func   SS      1.11                       1.11                         +29.12 (``res_ready`` setup)
irc_cluster    func   TT      0.81                       0.81                         +24.12 (``pnl_data[164]`` hold)
irc_cluster    func   FF      0.73                       0.73                         +10.84 (``pnl_data[24]`` hold)
irc_cluster    shift  SS      626.44 (``rst_n`` setup)   1.11 (``scan_out[35]``)      +53.55 (``pnl_data[164]`` hold)
irc_cluster    shift  TT      437.79 (``rst_n`` setup)   0.81 (``res_data[37]``)      +24.12 (``pnl_data[164]`` hold)
irc_cluster    shift  FF      341.69 (``rst_n`` setup)   0.73 (``scan_out[13]``)      +10.84 (``pnl_data[24]`` hold)
=============  =====  ======  =========================  ===========================  ====================================

The hand-off check had no shift comparison before this change, so the shift
rows' figures before were taken from the func views against the shift timing
of views run 2. The reset arcs
through the cluster's shift view now equal the level's: ``rst_n`` +141.36 ps
and ``ring_rst_n`` +421.67 ps at SS. Every other worst arc is that of
release 1.1. The summary of ``make handoff handoff-check
handoff-check-fault``::

   [handoff] comparisons passed 12 of 12, budget checks passed 12 of 12, 0 FAIL
   CHECK handoff_sdc PASS 0.0000 1
   MODEL irc_cluster shift ss values 2018 setup 626.44 hold 0.01 output_max 1.11 output_min 0.70 budget_in +53.55/+53.55 (pnl_data[164]) budget_out +93.85/+94.44 (res_data[47]) crpr 49.46 bend 2.75 clock_arcs 8 unclocked_ends 0 exempt 0 worst 626.44 (rst_n rise setup)
   CHECK handoff_model_irc_cluster_shift_ss FAIL 626.44 5
   handoff-check-fault: the shift check fails on rst_n with the func view, as it must

The command ran twice with the same lines and byte-identical views. The second
run started without the shift views and the hand-off folders and took 17 min
0 s: 22 s for the six shift view sessions, 14 s for the SPEF files, 42 s for
the fifteen view checks and the rest in the delivered SDC files, their check
and their fault case. The delivered SDC files, the func views and the
manifest's rows of the files other than the views are identical to those of
the hand-off before this change.

Not checked
-----------

* The budget check alone still passes on the func view in shift mode. It
  lists the reset arcs as optimistic, and only the comparison fails there.
* The rules for a second speed grade were expanded with that grade's
  variables (``make -n``) but not run, because no routed build of it exists.
* The sign-off command's shift timing of the cluster reads the tile's func
  views. Their port arcs equal those of the tile's shift views, so this moves
  no figure, but no sign-off run was made.
* ``test_mode`` stays without an arc in both modes, since each mode holds it by
  case analysis. The views leave out path exceptions with ``-through`` or
  ``-to`` (``LPN-0006``), among them the shift mode's unchecked hold from
  ``ring_clk`` to ``clk``. No port arc differs from the level by more than
  1.11 ps, so none of them bears on a port.

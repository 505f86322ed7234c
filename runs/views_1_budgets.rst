.. ============================================================================
.. views_1_budgets.rst : port budgets through the timing views
.. ============================================================================

Views run 1: port budgets through the timing views
==================================================

Cause
-----

The accelerator's top-level team times the cluster through its Liberty view,
and a view carries no clock reconvergence credit. The hand-off check of
release 1.0 compared each view with its level within 5 ps but did not judge
the budgets. The new budget check (``make handoff-check``) takes each port
arc's margin as the level above sees it: the level's own slack, without the
driving cell, less its reconvergence credit, corrected by the view's
difference from the level. It fails on the views of release 1.0 (build of
sign-off run 5)::

   short: scan_out[1] fall output_max clk -7.67 ps
   short: scan_out[19] fall output_max clk -4.37 ps
   short: scan_out[3] fall output_max clk -3.97 ps
   short: scan_out[7] fall output_max clk -3.24 ps
   CHECK handoff_budget_irc_cluster_func_ss FAIL -7.67 0

These outputs leave tiles 0 and 2 and cross the band to the east edge. The
cluster drives them with a chain of BUFx12f buffers on M6 and M7, but in the
tile the chain's last register drove its port through two BUFx2 cells, which
took 127 ps of the 209 ps between that register's clock and the tile pin.

Attempts
--------

1. A 0.16 um wide rule on M6 and M7 for the cluster's port chains, the first
   width of the layers' width table above the least, cut their wire
   resistance by five. The router left 560 violations (474 of them "rect only"
   on M6) and wrote 1,425 um of the wide wires as taper. Dropped.
2. The tile's eight scan output drivers became BUFx12f, kept by
   ``set_dont_touch``. The tile arc to ``scan_out[1]`` fell from 449.5 to
   406.6 ps at SS, and the cluster's worst scan output margin through its view
   rose from -7.67 to +32.9 ps. The new tile views re-placed the whole
   cluster, and three failures followed on that layout.

   * Sign-off hold failed at seven ``pnl_data`` inputs by up to 5.9 ps at FF
     (and 0.3 ps at TT), and the view margin there was -15.88 ps. The flow's
     sessions load SS and FF together, and ``at_mean_arrival`` then takes the
     register nearest the mean at both corners
     (``u_update.low_sum_q[1][53]``, 287.9 ps at FF), while sign-off and the
     views, one corner a session, take the one nearest the FF mean
     (``u_res_out.data_q[0][105]``, 271.3 ps). The flow repaired the inputs'
     hold against a reference 16.6 ps late.
   * The tile's electrical check failed 35 pins of the ``scan_en`` tree at
     394 ps of slew against 320 ps. The func constraints hold ``scan_en`` at
     0, so its tree had no slews and repair never sized it. The earlier layout
     had met the limit by chance.

Fix
---

* Tile scan outputs are driven by BUFx12f (attempt 2).
* The tile's electrical repairs release ``scan_en`` for their own run.
* The final repair of both levels loads SS, TT and FF, and a scripted step
  after it (``flow/common/ports.tcl``) judges every input's hold at each
  corner as the views do: against each corner's own reference register,
  without the driving cell's delay and without reconvergence credit. Each
  register input below 12 ps gets BUFx2 delay cells, and is routed
  incrementally, unless setup at SS would fall below 30 ps. The 12 ps cover
  the input slew that the views take as sharp, which the flow's driving cell
  does not (about 8 ps at the tile's SS corner). The release layout got 26
  cells in the tile and 43 in the cluster, none refused.

Results
-------

The table below gives the worst port arc through each view, per level, mode
and corner, in ps. Before is the build of sign-off run 5; after is the build
of sign-off run 6.

=============  =====  ======  ==========================================  ==========================================
Level          Mode   Corner  before                                      after
=============  =====  ======  ==========================================  ==========================================
irc_tile       func   SS      +2.71 (``bc_data[125]`` hold)               +5.02 (``scan_in[5]`` hold)
irc_tile       func   TT      +7.30 (``bc_data[125]`` hold)               +20.72 (``rs_norm[25]`` output min)
irc_tile       func   FF      +11.13 (``bc_data[125]`` hold)              +9.80 (``rs_norm[25]`` output min)
irc_cluster    func   SS      -7.67 (``scan_out[1]`` output max)          +29.13 (``res_ready`` setup)
irc_cluster    func   TT      +25.49 (``pnl_data[72]`` hold)              +21.93 (``pnl_data[164]`` hold)
irc_cluster    func   FF      +8.03 (``pnl_data[72]`` hold)               +15.61 (``pnl_data[24]`` hold)
irc_cluster    shift  SS      +22.93 (``res_ready`` hold)                 +53.20 (``scan_in[35]`` hold)
irc_cluster    shift  TT      +25.49 (``pnl_data[72]`` hold)              +21.93 (``pnl_data[164]`` hold)
irc_cluster    shift  FF      +8.03 (``pnl_data[72]`` hold)               +15.61 (``pnl_data[24]`` hold)
=============  =====  ======  ==========================================  ==========================================

The cluster's worst output through its SS view is now +38.91 ps, against
-7.67 ps before. In shift mode the tile has no arc that func lacks, and its
worst arcs are the func ones. The sign-off command's slack and electrical checks pass at both
levels on the new layouts (sign-off run 6).

Not judged
----------

The cluster's ``rst_n`` and ``ring_rst_n`` end at plain pins under a bounded
delay with no capture clock, and ``test_mode`` has no arc, so no view arc
stands for them in func mode. In shift mode their paths run through the
reset synchronizers' bypass, which a view written from the func constraints
does not hold: on the layouts of sign-off run 6 the view reads +767 ps of
setup margin on ``rst_n`` and +709 ps on ``ring_rst_n`` at SS, where the level
has +147 and +423 ps. Shift-mode timing of the resets through the view is
therefore optimistic, and the level's own shift timing stands for it. The
check lists these arcs and does not count them.

.. ============================================================================
.. rtl_freeze.rst : RTL freeze and the outlines that follow from it
.. ============================================================================

RTL freeze
==========

The RTL is frozen at the commit that adds this record. After it, an RTL change
needs a reason from a report, a review finding or a failing test, and the
record that gives the reason.

Basis
-----

Both levels are built at full size and routed to GDS with no router
violation. The testbench covers 100% of the tile's lines and branches and
99.9% and 99.7% of the cluster's, the mutant bars are met at both levels, and
the last RTL changes were those that the runs called for: the stage
rebalancing of synthesis run 2, the latency checks that wait out short resets,
and the checks that start after the first sampled reset.

Outlines
--------

The tile outline follows from 63% utilization of the placed, scan-inserted
netlist, as the plan's floorplan section derives it. The cluster outline
follows from the tile's, the 10 um channel, the 104 um band and the 8 um west
margin. The outlines are listed below, and the tile's never grows.

===========  ===============  ============  ===========================
level        die (um)         area (um2)    utilization
===========  ===============  ============  ===========================
irc_tile     236.0 x 123.0    29,028        62.3% placed, 62.8% final
irc_cluster  496.0 x 358.0    177,568       72.9% final, 1.39:1
===========  ===============  ============  ===========================

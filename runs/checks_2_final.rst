.. ============================================================================
.. checks_2_final.rst : project target checks after the cluster mesh change
.. ============================================================================

Checks run 2: targets on the final layouts with the dense M8/M9 mesh
====================================================================

``make checks`` ran on the tile of tile sign-off run 2 and the cluster of
cluster run 6 (M8 and M9 straps of each rail every 5.2 um), with the
cluster's instance power from its whole sign-off run 1. It ended with
``checks: PASS``; every CHECK line passed. The figures that moved since
checks run 1 are listed with both values; the rest are equal.

===================================  ===========  ==============  ==============  ===========================
target                               limit        checks run 1    checks run 2    command
===================================  ===========  ==============  ==============  ===========================
tile utilization, placed / final     63 %         62.3 / 62.8 %   62.3 / 62.8 %   make checks-floorplan-*
channel between tiles of a row       12 um        10.00 um        10.00 um        make checks-channel
tile insertion delay                 650 ps       261.7 ps        261.7 ps        make checks-clock-irc_tile
tile skew, flops and macros          60 ps        56.1 ps         56.1 ps         make checks-clock-irc_tile
cluster insertion to tile sinks      650 ps       507.4 ps        528.6 ps        make checks-clock-irc_cluster
cluster skew, clk                    120 ps       77.6 ps         86.4 ps         make checks-clock-irc_cluster
skew inside each tile, flat          60 ps        56.1 ps         56.1 ps         make checks-clock-irc_cluster
cluster skew, ring_clk               120 ps       4.2 ps          3.5 ps          make checks-clock-irc_cluster
SLVT share, tile / cluster top       28 %         2.5 / 9.4 %     2.5 / 9.3 %     make checks-vt-*
fakeram_256x64 left                  none         none            none            make checks-no-256x64
unknown control outputs after reset  0            0 and 0         0 and 0         make checks-reset-x
scan shift, tile / top / all 36      0 errors     0               0               make checks-scan-*
setup at SS, func, flat              0 ps slack   +10.7 ps        +11.8 ps        make checks-flat
hold at FF, func, flat               0 ps slack   +6.5 ps         +6.5 ps         make checks-flat
setup at SS, shift, flat             0 ps slack   +137.2 ps       +140.6 ps       make checks-flat
hold at FF, shift, flat              0 ps slack   +6.5 ps         +6.5 ps         make checks-flat
top static drop, tile current        2 %          not run         1.41 % (VSS)    make checks-top-ir
along its pins                                                    1.20 % (VDD)
===================================  ===========  ==============  ==============  ===========================

The cluster's clock trunk and leaf buffers were placed again with the new
grid, which moved the latest tile sink by 21 ps; the tiles' own trees are
unchanged. The drop check is new; cluster run 6 describes it and its run
with the tile pins left whole, which failed at 5.44% as it should.

The clock check's macro offset, which has no limit, moved with the trunk: the
b store macro u_store.g_macro[0].u_b.u_macro is now clocked 36.2 ps after the
registers in its fan-in (17.4 ps in checks run 1), against the plan's rule
that macro clock pins sit at the early end of the window. Setup and hold are
met on it at both corners, and it stays listed as open.

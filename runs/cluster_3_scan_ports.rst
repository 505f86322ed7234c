.. ============================================================================
.. cluster_3_scan_ports.rst : scan ports across the band in func mode
.. ============================================================================

Cluster run 3: scan ports across the band
=========================================

Cause
-----

The worst placed paths of the cluster ran from the scan outputs of tiles 0
and 2 to the scan_out ports on the east edge, which carry the 390 ps output
delay in func mode. The tile pins lie about 350 um from the ports, and the
repair steps strung small buffers on those nets::

   Startpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[5] (output port clocked by clk)
        ... 140.1 ^ u_tile0/scan_out[5] (irc_tile)
        ... BUFx2, BUFx3, BUFx2, BUFx3, BUFx6f, BUFx3
        ... 492.6 ^ scan_out[5] (out)
                              -38.1   slack (VIOLATED)

Once these were mended, the scan inputs of tiles 1 and 3 showed the same
fault in the other direction, from the west edge with 350 ps of input
delay (scan_in[10] to u_tile1, -29.8 ps after placement).

Fix
---

Each of these 32 nets gets a chain of BUFx12f buffers after the first
placement, along a lane 5 um inside the band beside the store macros. The
chains are legalized, held in place, routed on M6 and M7 and kept from the
repair steps. The first chains used LVT buffers 80 um apart. After the
clock tree the port budgets count from the top's registers, and the tile's
scan outputs leave late (clock to output 401 ps through the tile view), so
the chains became SLVT buffers, and then 140 um apart once the trunk had
shown that a buffer costs more than 85 um of M6.

=============================  =======  ==========  ===========  ==========
chain                          placed   clock tree  routed       worst port
=============================  =======  ==========  ===========  ==========
repair buffers only            -38.1    -           -            scan_out[5]
LVT, 80 um                     +17.2    -44.0       -            scan_out[0]
SLVT, 80 um                    met      met         -8.2         scan_out[16]
SLVT, 140 um                   met      met         +2.0         scan_out[0]
SLVT, 140 um, final layout     met      met         +21.9        scan_out[3]
=============================  =======  ==========  ===========  ==========

Slacks are in ps at SS, routed ones on extracted parasitics. The last two
rows differ in the tile view and the final clock trunk. The final layout
reads, for the worst chain::

   431.8  692.7 v u_tile0/scan_out[3] (irc_tile)
    42.4  855.6 v scan_out3_buf_3/Y (BUFx12f_ASAP7_75t_SL)
         878.9   data required time
          21.9   slack (MET)

The scan inputs of tiles 1 and 3 have 96 ps or more.

The locked port limits are unchanged. The chains add 32 x 4 to 5 SLVT
buffers.

Not checked
-----------

The margin rests on the tile view's clock to output of the scan outputs
(425 to 435 ps, of which 170 to 240 ps is the tile's own clock tree), and
each new tile view has moved it by several ps. The flow times the func
mode's constraints only, with scan_en free and test_mode at 1, so the
shift mode itself is timed by the sign-off check alone.

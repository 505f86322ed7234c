.. ============================================================================
.. integration.rst : hand-off views and integration notes
.. ============================================================================

==============================
Rayong-IRC integration notes
==============================

1. Deliverables
===============

The cluster is delivered as one hardened block for the accelerator's top level,
with the tile's own views for flat analysis. ``make`` builds every view from the
committed files. The views are listed below.

=====================================  =========================================
View                                   File under ``build/``
=====================================  =========================================
cluster GDS, with four tile instances  ``irc_cluster/6_final.gds``
cluster DEF and netlist                ``irc_cluster/6_final.def``, ``.v``
cluster parasitics                     ``irc_cluster/6_final.spef``
cluster constraints                    ``constraints/irc_cluster_func.sdc``,
                                       ``constraints/irc_cluster_shift.sdc``
                                       (in the repository)
tile abstract                          ``irc_tile/abstract/irc_tile.lef``
tile timing model, per corner          ``irc_tile/abstract/irc_tile_{ss,tt,ff}.lib``
tile GDS, DEF, netlist, parasitics     ``irc_tile/6_final.{gds,def,v,spef}``
tile constraints                       ``constraints/irc_tile_func.sdc``,
                                       ``constraints/irc_tile_shift.sdc``
ring register map                      the interface document, section 5
=====================================  =========================================

Each tile timing model is written in a session of its own, with one corner
loaded, from constraints without the port driving cell. A model written with
several corners loaded, or with the driving cell counted into every arc, would
hide hold misses at the level above.

2. Memory release
=================

The design uses only ``fakeram7_128x64`` (80 instances in the tiles) and
``fakeram_256x128`` (4 in the top). The withdrawn ``fakeram_256x64`` is absent
from the run-time platform copy, and ``scripts/check_no_256x64.sh`` fails any
netlist, DEF, LEF list or platform folder that names it. The SRAM views are
typical only, so their timing is an estimate and the constraints derate them by
10%.

3. Clocks and resets
====================

``clk`` enters on the south edge at the south-west corner, where the
accelerator's clock spine ends. The insertion delay limit is 650 ps from that
pin to any flop or macro clock pin. ``ring_clk`` is asynchronous to ``clk`` and
needs no balancing against it. In shift mode both pins carry the 100 MHz shift
clock.

``rst_n`` and ``ring_rst_n`` may be asserted at any time, asynchronously. Each
is released inside the cluster through a two-stage synchronizer, so a domain
leaves reset two of its own cycles after the pin rises. ``test_mode`` must be
low in functional operation.

4. Ring
=======

The 64 clusters form one daisy chain. A cluster needs no address strap: the
host addresses cluster ``n`` with a HOP count of ``n`` in the frame header, and
each cluster forwards a request with HOP reduced by one. The host keeps one
request in flight on the ring and waits for its response. Responses travel on to
the end of the chain, where the host collects them.

5. Power
========

The supply is fed at the accelerator's bumps, modelled as feed points on the M9
straps on a 40 um grid. The cluster's share of the 3% static drop limit is 2%,
and each tile's is 1%, because the drops of the two levels add. The drop figures
rest on 3 mW per 128x64 macro and 7 mW per 256x128 macro, which are estimates.

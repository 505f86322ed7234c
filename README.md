# Rayong-IRC

Rayong-IRC is an FP64 iterative-refinement cluster for an HPC accelerator,
hardened on ASAP7 at 1.15 GHz on the memory release without the 256x64 SRAM.
Four identical tiles (`irc_tile`, eight 27x27 multiplier slices, twenty 128x64
macros each) run FP32 panel passes at 32 products a cycle and FP64 residual
passes with one rounding per FMA. The top (`irc_cluster`) holds x and b in four
256x128 macros, broadcasts vector words, applies updates and reduces the
residual max-norm. Panels enter on a 256-bit stream, results leave on a
128-bit stream, and a register ring configures it.

![Placed cluster](doc/images/irc_cluster.png)

## Status

Both levels are built at full size (four tiles of 57,500 synthesized cells,
a top of 35,500, 84 macros) and routed to GDS with no router violation. The
design is **not signed off**. The tile's whole sign-off run passes every check
but gate-level simulation, whose runs stop at time zero on RTL assertions that
see the random start state before reset acts. The cluster's whole run is in
[runs/](runs/). Every open item stands in `signoff/pending` with its reason.
The RTL is frozen ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)): the tile is
236 x 123 um and the cluster 496 x 358 um.

The figures below come from commit 5a765f1 and later, as each row names:
the tile's whole sign-off run (`signoff run signoff/irc_tile.toml`, tile run
2 layout), the cluster's timing run (cluster run 5), the testbench's workload
run and the records in runs/. Figures that rest on the typical-only SRAM views
are estimates.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS with 5% OCV | 1.15 GHz (869.5 ps) | tile setup +15.7 ps, hold +5.4 ps (FF); cluster setup +15.4 ps, hold +7.2 ps | tile whole run; cluster run 5 |
| Ring clock | 250 MHz | met (in the cluster timing run) | cluster run 5 |
| FP32 throughput | 32 products a cycle | 32.000 | bench `+test=workload` |
| FP64 residual rate | stream-limited, 4 FMAs a cycle at most | 2.794 | bench `+test=resid` |
| Operand latency | at most 4 cycles | 4, asserted in the RTL | `a_operand_latency` |
| Crossbar | 1 cycle register to register | 1 | RTL |
| Insertion delay | 650 ps | 507.4 ps flat, clock pin to every flop and macro (tile alone 261.7 ps) | checks run 1 |
| Skew | 60 ps in a tile, 120 ps across | 56.1 ps in each tile with macro pins; 77.6 ps across the cluster | checks run 1 |
| SLVT share | at most 28% | tile 2.5%, top 9.4%, whole cluster 3.6% | checks run 1 |
| Tile utilization | 63% | 62.3% placed (236 x 123 um) | tile run 2 |
| Channels between tiles | at most 12 um | 10.0 um | checks run 1 |
| Layers | tiles M1-M6, top M1-M7, M8/M9 power | met in the routing checks | tile whole run; cluster run 5 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.72% (estimate, macro power from the specification's figures) | tile whole run |
| Macros | 84, no 256x64 | 84 (80 x 128x64, 4 x 256x128), no 256x64 | `scripts/check_no_256x64.sh` |
| Scan | full scan, 36 chains | every chain shifts (tile 8, top 4, flat 36) | checks run 1 |
| Cells | about 78,000 a tile, 30,000 top | tile 57,483 logic cells (64,338 placed), top 35,493 | synthesis run 2, tile whole run |
| Testbench coverage | 90% lines and branches | tile 100/100%, cluster 99.9/99.7% | coverage check |
| Mutants | 26 of 30, 14 of 20 control | tile 29/30, 17/20; cluster 27/30, 17/20 | mutant check |

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | architecture, floorplan, clocking, derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, operations, results, resets |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and their tests |
| [doc/integration.rst](doc/integration.rst) | hand-off views and integration notes |
| [runs/](runs/) | run table and records |

## Building

The tools are listed in [tools/README.rst](tools/README.rst). The project needs
the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Verilator, Python 3 and the sign-off command `signoff`, which judges every
level. `make` rebuilds every result from the committed files into `build/`:
synthesis, layout, GDS, LEF, Liberty, netlist, SPEF and SDC of both levels.

## Testing

`make ci` runs what continuous integration runs on every landing, from a clean
checkout (`.ci/run` installs what it needs and calls it). It synthesizes both
levels and runs the sign-off command's design, testbench, coverage and mutant
checks on each. The layout flow then runs at full size through detailed routing at both
levels. The layout gate (`scripts/ci_gate.tcl`) holds each level's last layout
to its constraints, macro placement, supplies, routing, router DRC and slack,
and a failure whose key stands in `signoff/pending` is reported without failing
the run. The sign-off command's slack check then runs on each finished level.
The equivalence check of the last netlists, the early sign-off run on
each placed layout, the floorplan and scan check and the four-state reset
simulation follow. Each step prints its result and time, and a summary ends the
run. Results are in `build/ci/`.

`make signoff` rebuilds both levels and runs the whole sign-off command on the
tile and then the cluster, followed by the project's own target checks (`make
checks`). Only its SIGNOFF PASS at both levels signs the design off.

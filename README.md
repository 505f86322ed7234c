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
a top of 35,400, 84 macros, 265,340 cells over all levels) and routed to GDS
with no router or DRC violation. The RTL is frozen
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)): the tile is 236 x 123 um and the
cluster 496 x 358 um.

- The tile is **signed off**: its whole sign-off run ends in SIGNOFF PASS
  ([runs/signoff_2_tile.rst](runs/signoff_2_tile.rst)).
- The cluster is **not signed off**. Its whole run ends in SIGNOFF OPEN with
  every check passed but the static drop
  ([runs/signoff_3_cluster.rst](runs/signoff_3_cluster.rst)). That item is
  open as a tool item in `signoff/pending`: the sign-off command draws a
  hardened tile's current at the centre of each of its supply pin shapes, and
  reads 5.44% at the top. The project's own check stands in for it
  (`make checks-top-ir`): the same analysis with each tile's current drawn
  along its M6 pins, where the tile's via stacks take it, reads 1.41%
  against the top's 2% share ([runs/cluster_6_mesh.rst](runs/cluster_6_mesh.rst)).
- The mutant checks pass their bars: the tile catches 29 of 30 and 20 of 20
  control mutants, the cluster 28 of 30 and 19 of 20 (mutant runs of
  `--only bench,coverage,mutants` after the bench additions). The four
  survivors are believed equivalent and are listed with their reasons in the
  plan (section 7.2); no tool proved them so.
- One b store macro is clocked 36 ps after the registers that feed it
  ([runs/checks_2_final.rst](runs/checks_2_final.rst)). Timing is met, but the
  plan's rule that macro clocks sit at the early end of the window is not.

The figures below come from commit 3c378c0 (the tile's sign-off run 2, the
cluster's sign-off run 3, checks run 2 and the testbench's workload run) and,
for mutants, from commit 17f818b ([runs/mutants_1_bench.rst](runs/mutants_1_bench.rst)).
Both whole runs were repeated at commit 9a39241 with the final testbench and
gave the same verdicts and figures ([runs/signoff_4_final.rst](runs/signoff_4_final.rst)).
Figures that rest on the typical-only SRAM views are estimates.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS with 5% OCV | 1.15 GHz (869.5 ps) | tile setup +15.7 ps, hold +5.4 ps (FF); cluster setup +16.7 ps, hold +6.1 ps; flat +11.8 ps, +6.5 ps | sign-off runs 2 and 3; checks run 2 |
| Ring clock | 250 MHz | met | sign-off run 3 |
| FP32 throughput | 32 products a cycle | 32.000 | bench `+test=workload` |
| FP64 residual rate | stream-limited, 4 FMAs a cycle at most | 2.794 | bench `+test=resid` |
| Operand latency | at most 4 cycles | 4, asserted in the RTL | `a_operand_latency` |
| Crossbar | 1 cycle register to register | 1 | RTL |
| Insertion delay | 650 ps | 528.6 ps flat, clock pin to every flop and macro (tile alone 261.7 ps) | checks run 2 |
| Skew | 60 ps in a tile, 120 ps across | 56.1 ps in each tile with macro pins; 86.4 ps across the cluster | checks run 2 |
| SLVT share | at most 28% | tile 2.5%, top 9.3% | checks run 2 |
| Tile utilization | 63% | 62.3% placed, 62.8% final (236 x 123 um) | checks run 2 |
| Channels between tiles | at most 12 um | 10.0 um | checks run 2 |
| Layers | tiles M1-M6, top M1-M7, M8/M9 power | met | sign-off runs 2 and 3 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.72%; top 1.41% with the tile current along its pins, 5.44% in the sign-off model (open) | sign-off runs 2 and 3; checks run 2 |
| Power | (estimate) | 673.3 mW in the workload, tiles 152.4 mW each | sign-off run 3 |
| Macros | 84, no 256x64 | 84 (80 x 128x64, 4 x 256x128), no 256x64 | checks run 2 |
| Scan | full scan, 36 chains | every chain shifts (tile 8, top 4, flat 36) | checks run 2 |
| Cells | about 78,000 a tile, 30,000 top | tile 57,533 synthesized, top 35,414 | sign-off runs 2 and 3 |
| Testbench coverage | 90% lines and branches | 100% and 100% at both levels | sign-off runs 2 and 3 |
| Mutants | 85% of all, 70% of control | tile 29/30, 20/20; cluster 28/30, 19/20 | mutant runs after the bench additions |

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

`make checks` covers what the sign-off command does not measure: insertion
delay, skew, SLVT share, utilization, channels, the withdrawn macro, the
four-state reset simulation, scan shift through every chain, flat timing
across the hierarchy, and the top's static drop with each tile's current
drawn along its supply pins (`make checks-top-ir`). That last check stands in
for the sign-off command's drop item at the cluster, which stays open as a
tool item in `signoff/pending`, and it needs both whole sign-off runs first,
since it takes their power figures. `make checks-faults` runs each of these
checks once on an input made faulty on purpose and passes only if every one
fails there ([runs/checks_3_faults.rst](runs/checks_3_faults.rst)).

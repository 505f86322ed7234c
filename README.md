# Rayong-IRC

Rayong-IRC is an FP64 iterative-refinement cluster for an HPC accelerator,
hardened on ASAP7 at 1.15 GHz on the memory release without the 256x64 SRAM.
Four identical tiles (`irc_tile`, eight 27x27 multiplier slices, twenty 128x64
macros each) run FP32 panel passes at 32 products a cycle and FP64 residual
passes with one rounding per FMA. The top (`irc_cluster`) holds x and b in four
256x128 macros, broadcasts vector words, applies updates and reduces the
residual max-norm. Panels enter on a 256-bit stream, results leave on a
128-bit stream, and a register ring configures it.

<img src="doc/images/irc_cluster.png" alt="Placed cluster" width="480">

## Status

Release 1.0 is the commit tagged `v1.0`. Both levels are built at full
size and routed to GDS with no router or DRC violation: four tiles of
227 x 127.71 um and a cluster of 478 x 367.42 um (1.301:1), 338,162 cells as
placed over all levels and 84 macros.

- The tile is **signed off**: its whole run ends in SIGNOFF PASS (27 checks).
- The cluster is **not signed off**. Its whole run ends in SIGNOFF OPEN with
  every check passed but the static drop, which stands in `signoff/pending` as
  a tool item. The sign-off command takes each tile's current from the tile's
  supply pin shapes as whole block pins and reads 3.33% (VDD) and 4.12% (VSS)
  inside tile 0. The project's own check stands in for it
  (`make checks-top-ir`): the same analysis with each tile's current drawn
  along its M6 pins, where the via arrays under the cluster's M7 straps take
  it, reads 1.29% and 1.35% against the top's 2% share, and with the pins left
  whole it gives the command's figures.
- Three of the four mutants that survive the sign-off command's draw are
  proved equivalent (`make formal-mutants`). The result queue's last-flag
  mutant is believed equivalent, with its reason in the plan (section 7.2).

The figures below come from sign-off run 5 ([runs/signoff_5_release.rst](runs/signoff_5_release.rst)),
a clean checkout of commit 7772b08 with an empty build folder, brought to
commit 9d6ca84 while it ran (sign-off configuration, pending list and target check scripts),
and its target checks ([runs/checks_4_release.rst](runs/checks_4_release.rst)).
Later commits change only documents and run records. Figures that rest on the typical-only SRAM views are estimates.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS with 5% OCV | 1.15 GHz (869.5 ps) | tile setup +23.5 ps, hold +4.6 ps (FF); cluster setup +17.1 ps, hold +6.2 ps; flat +11.7 ps, +6.3 ps | sign-off run 5; checks run 4 |
| Ring clock | 250 MHz | met | sign-off run 5 |
| Scan shift | 100 MHz, 3.0 ns port budgets | tile setup +5.88 ns, hold +4.6 ps; cluster +154.8 ps, +6.2 ps; `scan_en` timed in shift mode | sign-off run 5; shift run 1 |
| FP32 throughput | 32 products a cycle | 32.000 | bench `+test=workload` |
| FP64 throughput | 8 FMAs a cycle | 8.000 issued while every tile holds a panel (2.000 a tile, 1.971 over a 24-panel pass); 3.895 sustained over 1,024 rows by 128 columns, against the 4 that the stream allows when each panel is used once | tile bench `tile_rate`; bench `+test=resid` |
| Operand latency | at most 4 cycles | 4, asserted in the RTL | `a_operand_latency` |
| Crossbar | 1 cycle register to register | 1 | RTL |
| Insertion delay | 650 ps | 504.5 ps flat, clock pin to every flop and macro (tile alone 262.5 ps) | checks run 4 |
| Skew | 60 ps in a tile, 120 ps across | 36.8 ps in each tile with macro pins; 78.2 ps across the cluster | checks run 4 |
| Macro clocks | early end of the window (plan) | every one of the 84 macros 3.0 to 36.2 ps ahead of its registers (limit 0 to 40 ps) | checks run 4 |
| SLVT share | at most 28% | tile 3.5%, top 11.1% | checks run 4 |
| Tile utilization | 63% | 62.3% placed, 62.9% final (227 x 127.71 um) | checks run 4 |
| Channels between tiles | at most 12 um | 10.0 um | checks run 4 |
| Cluster shape | about 1.3:1 | 1.301 (478 x 367.42 um) | checks run 4 |
| Layers | tiles M1-M6, top M1-M7, M8/M9 power | met | sign-off run 5 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.90% fed at the M7 crossings; top 1.35% with the tile current along its pins, 4.12% in the sign-off model (open) | sign-off run 5; checks run 4 |
| Power | (estimate) | 673.2 mW in the workload, tiles 152.4 mW each | sign-off run 5 |
| Macros | 84, no 256x64 | 84 (80 x 128x64, 4 x 256x128), no 256x64 | checks run 4 |
| Scan | full scan, 36 chains | every chain shifts (tile 8, top 4, flat 36) | checks run 4 |
| Cells | about 340,000 as placed | 338,162 in the finished layout (322,612 placed, 265,546 synthesized) | plan, section 1.2 |
| Testbench coverage | 90% lines and branches | 100% and 100% at both levels | sign-off run 5 |
| Mutants | 85% of all, 70% of control | tile 29/30, 20/20; cluster 28/30, 19/20 | sign-off run 5 |

## Release 1.0

Release 1.0 contains the frozen RTL, its testbenches and reference model, the
constraints of both modes, the layout flow of both levels, the sign-off
configuration and the documents. `make` builds both layouts, `make handoff`
gathers the views that the accelerator's top-level team takes under
`build/handoff/`, and `make signoff` runs the whole sign-off and the target
checks. The views are listed below.

| View | File under `build/handoff/LEVEL/` |
|---|---|
| Layout, the cluster's with the four tile layouts merged in | `LEVEL.gds` |
| Abstract | `LEVEL.lef` |
| Timing model, SS, TT and FF | `LEVEL_{ss,tt,ff}.lib` |
| Final netlist | `LEVEL.v` |
| Parasitics, SS, TT and FF | `LEVEL_{ss,tt,ff}.spef` |
| Constraints, func and shift | `LEVEL_{func,shift}.sdc` |

`build/handoff/MANIFEST.tsv` lists every file with its level, corner or mode,
the target that made it and its SHA-256. The SRAM macros have no layout in the
kit and stay abstracts in both GDS files. The kit has one RC model, so the
three SPEF files of a level are one extraction. `make handoff-check` compares
each Liberty view with its own level's port timing (setup and hold arcs,
clock-to-output and the port budgets) and passes within 5 ps; the worst
mismatch was 1.04 ps (cluster, SS). `make handoff-check-fault` shows the check failing on
a view with one arc shifted by 10 ps. The integration notes
([doc/integration.rst](doc/integration.rst)) give the pins, the clock
contract, the budgets, resets, scan, power and the register map.

The known open items are listed below.

| Item | Figure | Cause |
|---|---|---|
| Cluster static drop (tool item) | 4.12% VSS, 3.33% VDD in the sign-off model; own check 1.35% and 1.29% | the sign-off command takes a hardened tile's current at its whole supply pins |
| Result queue's last-flag mutant | survives in the cluster's draw | believed equivalent; its proof did not decide within the time box |
| Ring chain enable in shift mode | 140 enable pins held | the clk-timed `scan_en` crosses into `ring_clk` there, and a crossing is bounded to one core period |
| SRAM figures | 3 and 7 mW, typical views | the memory release gives estimates only; power, drop and macro timing rest on them |
| Delivered constraints | need the sign-off command's `sdc.tcl` | the port budgets count from the mean register clock arrival that its helper gives |
| Scan outputs through the cluster's view | `scan_out[1]`, `[3]`, `[7]`, `[19]` 3.2 to 7.7 ps short of the 390 ps func budget at SS | a timing view carries no clock reconvergence credit (20.1 ps on these paths); the cluster itself meets the budget |

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | architecture, floorplan, clocking, derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, operations, results, resets, throughput |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and their tests |
| [doc/integration.rst](doc/integration.rst) | hand-off views and integration notes |
| [runs/](runs/) | run table and records |

## Building

The tools are listed in [tools/README.rst](tools/README.rst). The project needs
the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Verilator, SymbiYosys, Python 3 and the sign-off command `signoff`, which
judges every level. `make` rebuilds every result from the committed files into
`build/`: synthesis, layout, GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels. `make feeds` and `make bumps` write the tile's and the cluster's supply
feed points into the sign-off configuration from the routed cluster.

## Testing

`make ci` runs what continuous integration runs on every landing, from a clean
checkout (`.ci/run` installs what it needs and calls it). Its steps run side by
side as their inputs allow: synthesis first, then the sign-off command's
design, testbench, coverage and mutant checks of each level beside the layout
flow at full size through detailed routing, and then, on each finished level,
the layout gate (`scripts/ci_gate.tcl`: constraints, macro placement, supplies,
routing, router DRC and slack, with `signoff/pending` for known misses), the
sign-off command's slack check, the early sign-off run on each placed layout,
the equivalence check of the last netlists, the floorplan and scan check and
the four-state reset simulation. Each step prints its log, result and time,
and a summary ends the run. Results are in `build/ci/`. The last clean run took 12 minutes ([runs/ci_1_time.rst](runs/ci_1_time.rst)).

`make signoff` rebuilds both levels and runs the whole sign-off command on the
tile and then the cluster, followed by the project's own target checks
(`make checks`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Only
SIGNOFF PASS at both levels signs the design off.

`make checks` covers what the sign-off command does not measure: the cluster's
aspect ratio, insertion delay, skew, the macro clock rule, SLVT share,
utilization, channels, the withdrawn macro, the four-state reset simulation,
scan shift through all 36 chains, flat timing across the hierarchy, and the
top's static drop with each tile's current drawn along its supply pins
(`make checks-top-ir`). That last check stands in for the sign-off command's
drop item at the cluster, which stays open as a tool item in
`signoff/pending`, and it reads the power of both whole sign-off runs.
`make checks-faults` runs each of these checks once on an input made faulty on
purpose and passes only if every one fails there. `make formal-mutants`
proves three of the sign-off command's surviving mutants equivalent to the
design and shows each proof failing on a mutant that the testbench kills
([runs/mutants_2_proof.rst](runs/mutants_2_proof.rst)); it runs outside CI.

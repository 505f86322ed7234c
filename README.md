# Rayong-IRC

Rayong-IRC is an FP64 iterative-refinement cluster for an HPC accelerator,
hardened on ASAP7 at 1.15 GHz, and at 1.25 GHz as a speed grade, on the
memory release without the 256x64 SRAM.
Four identical tiles (`irc_tile`, eight 27x27 multiplier slices, twenty 128x64
macros each) run FP32 panel passes at 32 products a cycle and FP64 residual
passes with one rounding per FMA. The top (`irc_cluster`) holds x and b in four
256x128 macros, broadcasts vector words, applies updates and reduces the
residual max-norm. Panels enter on a 256-bit stream, results leave on a
128-bit stream, and a register ring configures it.

<img src="doc/images/irc_cluster.png" alt="Placed cluster" width="480">

## Status

Release 1.2 is the current release (releases are listed below). It adds a
1.25 GHz speed grade for the accelerator's faster bin: a second
implementation of release 1.1's function with the core clock at 800 ps, as
the levels `irc_tile_1250` and `irc_cluster_1250` (plan, section 9). The
grade keeps the RTL, model and bench, the outlines, the tile places and the
cluster's pins, pin order and bumps, so it drops into the same site. Release
1.1 added the read-only `CYCLES` register, which gives the length of every
operation in core cycles, and reads `ID` as revision 2, as an ECO on the
routed cluster of release 1.0.1 (level `irc_cluster_eco1`, plan, section 8).
Every level is built at full size and routed to GDS with no router or DRC
violation: four tiles of 227 x 127.71 um and a cluster of 478 x 367.42 um
(1.301:1), 84 macros, and 335,814 cells in the finished layout over all
levels at 1.15 GHz and 338,452 at 1.25 GHz.

- Both tiles are **signed off**: the whole runs of `irc_tile` (sign-off run
  8) and `irc_tile_1250` (sign-off run 9) end in SIGNOFF PASS with their
  figures recorded.
- Neither cluster is **signed off**. The whole runs of `irc_cluster_eco1`
  (run 8) and `irc_cluster_1250` (run 9) end in SIGNOFF OPEN with every check
  passed but the static drop, which stands in `signoff/pending` as a tool
  item, as it does for the released cluster. The sign-off command takes each
  tile's current from the tile's supply pin shapes as whole block pins and
  reads 3.33% (VDD) and 4.12% (VSS) inside tile 0 at 1.15 GHz, and 3.50% and
  4.33% at 1.25 GHz (command 1.6d). The project's own check stands in for it
  (`make checks-top-ir-irc_cluster_eco1`, `make checks-top-ir-grade`): the
  same analysis with each tile's current drawn along its M6 pins, where the
  via arrays under the cluster's M7 straps take it, reads 1.21% and 1.36% at
  1.15 GHz and 1.40% and 1.46% at 1.25 GHz against the top's 2% share, and
  with the pins left whole it gives the command's figures.
- Three of the four mutants that survive the sign-off command's draw are
  proved equivalent (`make formal-mutants`). The result queue's last-flag
  mutant is believed equivalent, with its reason in the plan (section 7.2).
  The `CYCLES` counter's rule is proved from any count, bits 17 to 31 and the
  wrap included (`make formal-cycles`).

The figures below come from sign-off run 9 ([runs/signoff_9_grade.rst](runs/signoff_9_grade.rst))
for the 1.25 GHz grade of release 1.2, from sign-off run 8
([runs/signoff_8_release.rst](runs/signoff_8_release.rst)) for release 1.1, whose layouts
were built at commit 2e046bf, and from sign-off run 6
([runs/signoff_6_release.rst](runs/signoff_6_release.rst)) for release 1.0.1. Figures
that rest on the typical-only SRAM views are estimates.

## Releases

Each release is named by the commit whose layouts its sign-off run built.

| Release | Commit | Change | Figures |
|---|---|---|---|
| 1.0 | 7772b08 | first release: both levels at full size, tile signed off, cluster open on the drop tool item | sign-off run 5 |
| 1.0.1 | e12684d | delivered SDC files that stand alone; every port arc of both timing views meets its budget; the ring chain's scan enable timed in shift mode; layouts rebuilt (tile scan output drivers, input hold at every corner, scan enable slew) | sign-off run 6 |
| 1.1 | 2e046bf | `CYCLES` register at 0x18 and `ID` revision 2, an ECO on the routed cluster of 1.0.1 (level `irc_cluster_eco1`); tile unchanged | sign-off run 8 |
| 1.2 | cffef20 | 1.25 GHz speed grade of release 1.1's function (levels `irc_tile_1250` and `irc_cluster_1250`); timing views of each mode for every delivered level; release 1.1's levels unchanged | sign-off run 9 (grade), run 8 (1.1) |

Release 1.2 builds the grade from the released RTL, model and bench and the
ECO's patches, with the released flow scripts and the grade's own settings
(`flow/irc_tile_1250/setup.tcl`, `flow/irc_cluster_1250/setup.tcl`). Sign-off
run 9 judged the grade's levels on a clean clone of commit 6682879 with an
empty build folder, which also rebuilt the layouts of release 1.1 with DEF
files identical to those of sign-off run 8. Commit cffef20 changed only the
hand-off manifest script, and is the first whose hand-off and its checks pass
on these layouts.

Release 1.1 keeps the released RTL, testbenches, model, test cases and
layout scripts, so that `make` still rebuilds the routed cluster of release
1.0.1. Its changes are the patches in `eco/irc_cluster_eco1/`, which `make
eco-sources` applies to a copy under `build/`, and the ECO stage
(`flow/irc_cluster_eco1/`), which `make eco` runs on the released routed
cluster. Sign-off run 8 judged a build from an empty build folder whose
inputs equal those of commit 2e046bf, and the CI run of that commit from a
clean checkout built identical DEF files. Later commits change only documents
and run records. The ECO's cells are highlighted
on the finished cluster in [doc/images/irc_cluster_eco1.png](doc/images/irc_cluster_eco1.png):
all of them lie in the band west of the stores, beside the register file.

Release 1.0.1 keeps the RTL, testbenches, model and test cases of release 1.0.
Its layouts were built from commit 3377111 in sign-off run 6. Commits d3a7e42
and e12684d changed only the hand-off's make rules and slack script and one fault script, so
e12684d builds the same layouts and is the first commit whose hand-off checks
and fault run pass on them. The documents and run records of later commits
describe these layouts.

## Targets and results

The targets of the specification and the measured results are listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS with 5% OCV | 1.15 GHz (869.5 ps) | tile setup +20.7 ps, hold +4.1 ps (FF); cluster setup +22.5 ps, hold +8.2 ps; flat +13.7 ps, +6.1 ps | sign-off run 6 |
| Ring clock | 250 MHz | met | sign-off run 6 |
| Scan shift | 100 MHz, 3.0 ns port budgets | tile setup +6.00 ns, hold +4.1 ps; cluster +147.1 ps, +8.2 ps; `scan_en` timed to every chain, ring chain included | sign-off run 6; shift run 2 |
| Port budgets through the timing views | every arc, SS, TT and FF, both modes, each through its own view | worst +5.02 ps (tile, `scan_in[5]` hold at SS), +15.61 ps (cluster, `pnl_data[24]` hold at FF) | sign-off run 6 views; views runs 1 and 2 |
| FP32 throughput | 32 products a cycle | 32.000 | bench `+test=workload` |
| FP64 throughput | 8 FMAs a cycle | 8.000 issued while every tile holds a panel (2.000 a tile, 1.971 over a 24-panel pass); 3.895 sustained over 1,024 rows by 128 columns, against the 4 that the stream allows when each panel is used once | tile bench `tile_rate`; bench `+test=resid` |
| Operand latency | at most 4 cycles | 4, asserted in the RTL | `a_operand_latency` |
| Crossbar | 1 cycle register to register | 1 | RTL |
| Insertion delay | 650 ps | 534.4 ps flat, clock pin to every flop and macro (tile alone 272.8 ps) | sign-off run 6 checks |
| Skew | 60 ps in a tile, 120 ps across | 34.1 ps in each tile with macro pins; 70.2 ps across the cluster | sign-off run 6 checks |
| Macro clocks | early end of the window (plan) | every one of the 84 macros 4.8 to 26.7 ps ahead of its registers (limit 0 to 40 ps) | sign-off run 6 checks |
| SLVT share | at most 28% | tile 3.0%, top 7.7% | sign-off run 6 checks |
| Tile utilization | 63% | 62.3% placed, 62.8% final (227 x 127.71 um) | sign-off run 6 checks |
| Channels between tiles | at most 12 um | 10.0 um | sign-off run 6 checks |
| Cluster shape | about 1.3:1 | 1.301 (478 x 367.42 um) | sign-off run 6 checks |
| Layers | tiles M1-M6, top M1-M7, M8/M9 power | met | sign-off run 6 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.90% fed at the M7 crossings; top 1.36% with the tile current along its pins, 4.12% in the sign-off model (open) | sign-off run 6 and its checks |
| Power | (estimate) | 672.4 mW in the workload, tiles 152.3 mW each; 400.8 mW on the specification's SRAM figures alone (below) | sign-off run 6 |
| Macros | 84, no 256x64 | 84 (80 x 128x64, 4 x 256x128), no 256x64 | sign-off run 6 checks |
| Scan | full scan, 36 chains | every chain shifts (tile 8, top 4, flat 36) | sign-off run 6 checks |
| Cells | about 340,000 as placed | 335,528 in the finished layout (322,580 placed, 265,546 synthesized) | plan, section 1.2 |
| Testbench coverage | 90% lines and branches | 100% and 100% at both levels | sign-off run 6 |
| Mutants | 85% of all, 70% of control | tile 29/30, 20/20; cluster 28/30, 19/20 | sign-off run 6 |

The table above gives release 1.0.1, whose tiles release 1.1 keeps. The ECO
level changes the cluster's figures as listed below.

| Target | Limit | Released cluster (1.0.1) | ECO level (1.1) | Source |
|---|---|---|---|---|
| Setup, func, SS / hold, func, FF | 0 | +22.5 / +8.2 ps | +19.2 / +8.1 ps (new worst path: the `CYCLES` incrementer) | sign-off runs 6 and 8 |
| Setup, shift, SS / hold, shift, FF | 0 | +147.1 / +8.2 ps | +131.9 / +8.1 ps | sign-off runs 6 and 8 |
| Flat timing, func SS / FF; shift SS / FF | 0 | +13.7 / +6.1; +136.5 / +6.1 ps | +6.3 / +6.1; +125.5 / +6.1 ps | target checks of runs 6 and 8 |
| Port budgets through the cluster's view | every arc | +15.61 ps (`pnl_data[24]` hold, FF) | +10.84 ps (`pnl_data[24]` hold, FF) | hand-off checks of runs 6 and 8 |
| Insertion delay / skew | 650 ps / 120 ps | 534.4 / 70.2 ps | 534.4 / 70.2 ps | target checks |
| Macro clocks ahead | 0 to 40 ps | 4.8 to 26.7 ps | 4.8 to 26.7 ps | target checks |
| SLVT share, top | 28% | 7.7% | 7.7% | target checks |
| Static drop, own check / sign-off model | 2% per rail at the top | 1.21% / 1.36%; 3.33% / 4.12% (open) | 1.21% / 1.36%; 3.33% / 4.12% (open) | sign-off runs 6 and 8 and their checks |
| Power (workload) | (estimate) | 672.4 mW | 672.2 mW over the longer workload of the ECO's bench | sign-off runs 6 and 8 |
| FP32 throughput | 32 products a cycle | 32.000 | 32.000 at the ports and 32.000 from two `CYCLES` totals | bench `+test=workload` |
| Scan | full scan, 36 chains | longest 2,966, ring chain 140 | longest 2,998, ring chain 141, all 36 shift | target checks |
| Coverage / mutants | 90%; 85% and 70% | 100% / 100%; 28/30, 19/20 | 99.93% / 99.83%; 28/30, 19/20 | sign-off runs 6 and 8 |
| ECO size | goals in the plan, section 8.3 | | 512 cells added, 226 removed, 0 moved, 1,230 nets rerouted | sign-off run 8 |
| Equivalence | proved | netlist against RTL | ECO netlist against the patched RTL, 10 s | `make equiv-irc_cluster_eco1` |

The 1.25 GHz grade is judged against the same targets with the core clock at
800 ps, as listed below beside release 1.1.

| Target | Limit | Release 1.1, 1.15 GHz | Grade, 1.25 GHz | Source |
|---|---|---|---|---|
| Core clock, SS with 5% OCV | 869.5 ps; 800 ps for the grade | tile +20.7 / +4.1 ps; cluster +19.2 / +8.1 ps (setup SS / hold FF) | tile +25.7 / +4.0 ps; cluster +18.9 / +6.6 ps | sign-off runs 8 and 9 |
| Flat timing, func SS / FF; shift SS / FF | 0 | +6.3 / +6.1; +125.5 / +6.1 ps | +18.5 / +6.1; +146.2 / +6.1 ps | target checks of runs 8 and 9 |
| Port budgets through the views, both modes | every arc | +10.84 ps (cluster, `pnl_data[24]` hold, FF) | tile +4.46 ps (`bc_data[35]` hold, SS); cluster +8.98 ps (`pnl_data[232]` hold, FF) | hand-off checks |
| Insertion delay / skew | 650 ps / 60 ps in a tile, 120 ps across | 534.4 / 34.1 / 70.2 ps | 555.7 / 48.5 / 73.3 ps | target checks |
| Macro clocks ahead of their registers | 0 to 40 ps | 4.8 to 26.7 ps | 0.2 to 39.7 ps | target checks |
| SLVT share | 28% | tile 3.0%, top 7.7% | tile 5.0%, top 8.8% | target checks |
| Tile utilization | 63% | 62.8% | 63.0% (63.01% unrounded; 62.4% placed) | target checks |
| Channels / aspect | 12 um / about 1.3:1 | 10.0 um / 1.301 | 10.02 um / 1.301 | target checks |
| Static drop, tile | 1% per rail | 0.90% | 0.94% VDD, 0.92% VSS at the M7 crossings | sign-off runs 6 and 9 |
| Static drop, top | 2% per rail | own check 1.21% / 1.36%; 3.33% / 4.12% in the sign-off model (open) | own check 1.40% / 1.46%; 3.50% / 4.33% in the sign-off model (open) | sign-off runs 8 and 9 and their checks |
| Power (workload, TT) | (estimate) | tile 152.3 mW, cluster 672.2 mW | tile 160.0 mW, cluster 706.4 mW | sign-off runs 8 and 9 |
| Scan | full scan, 36 chains | all 36 shift | all 36 shift (tile chains interleaved, plan, section 9.3) | target checks |
| Macros | 84, no 256x64 | 84, no 256x64 | 84, no 256x64 | target checks |
| FP32 throughput | 32 products a cycle | 32.000 | 32.000 | bench `+test=workload` |
| Coverage / mutants | 90%; 85% and 70% | cluster 99.93% / 99.83%; 28/30, 19/20 | tile 100% / 100%, 29/30, 20/20; cluster 99.93% / 99.83%, 28/30, 19/20 | sign-off runs 8 and 9 |
| Equivalence | proved | both netlists | both netlists (`make equiv-irc_tile_1250 equiv-irc_cluster_1250`) | CI |

At 1.25 GHz the tile draws 160.0 mW in the sign-off command's workload
(152.3 mW at 1.15 GHz), of which 130.5 mW are its macros (70.5 mW from their
own views and 60 mW configured), so on the specification's SRAM figures alone
it draws 160.0 - 130.5 + 20 x 3 = 89.5 mW. The cluster draws 706.4 mW in
sign-off and 410.4 mW on the specification's figures (sign-off run 9;
plan, section 9.6).

The sign-off command's power and drop figures are conservative. Its power
analysis adds the configuration's macro figure (the specification's 3 mW per
128x64 and 7 mW per 256x128) to each macro's own Liberty power in the
workload, so a 128x64 macro counts about 6.2 mW and a 256x128 about 10.2 mW.
The SRAMs then draw 539.6 mW of the cluster's 672.4 mW. On the
specification's figures alone a tile draws 152.3 - 124.7 + 20 x 3 = 87.6 mW,
and the cluster 672.4 - 4 x 152.3 - 40.9 + 4 x 87.6 + 4 x 7 = 400.8 mW
(sign-off run 6; plan, section 6).

## Release 1.2

The release adds the grade's two levels beside release 1.1. `make` builds
them with the released levels, `make signoff` runs their whole sign-off after
the released levels' and then their target checks (`make checks-grade`:
floorplan, channels, insertion, skew, macro clocks, SLVT, the withdrawn
macro, four-state reset, scan shift through all 36 chains, flat timing in
both modes, the top's drop and the `CYCLES` proof), and `make handoff`
delivers their views in `build/handoff/irc_tile_1250/` and
`build/handoff/irc_cluster_1250/`, named as listed below, with the manifest
naming each file's build level and grade. Each path class of the grade
against 800 ps is listed in the plan (section 9.2), from grade runs 1 and 2
([runs/grade_1_paths.rst](runs/grade_1_paths.rst),
[runs/grade_2_scan_ports.rst](runs/grade_2_scan_ports.rst)). Every class met
800 ps by implementation; the tiles' scan outputs, whose func budget does not
scale with the clock, were moved to the east end of each tile's port edge.
The placed layouts of the grade are in
[doc/images/irc_cluster_1250.png](doc/images/irc_cluster_1250.png) and
[doc/images/irc_tile_1250.png](doc/images/irc_tile_1250.png).

## Release 1.1

The release contains the frozen RTL, its testbenches and reference model, the
constraints of both modes, the layout flow of both levels, the ECO's patches
and stage, the sign-off configurations and the documents. `make` builds both
released layouts, `make eco` the ECO layout on the routed cluster, `make
handoff` gathers the views that the accelerator's top-level team takes under
`build/handoff/` (the tile's from `irc_tile`, the cluster's from
`irc_cluster_eco1`), and `make signoff` runs the whole sign-off of the tile,
the released cluster and the ECO level and the target checks of both cluster
layouts (`make checks`, `make checks-eco`). The views are listed below.

| View | File under `build/handoff/LEVEL/` |
|---|---|
| Layout, the cluster's with the four tile layouts merged in | `LEVEL.gds` |
| Abstract | `LEVEL.lef` |
| Timing model of func mode, SS, TT and FF | `LEVEL_{ss,tt,ff}.lib` |
| Timing model of shift mode, SS, TT and FF | `LEVEL_shift_{ss,tt,ff}.lib` |
| Final netlist | `LEVEL.v` |
| Parasitics, SS, TT and FF | `LEVEL_{ss,tt,ff}.spef` |
| Constraints, func and shift at SS, TT and FF | `LEVEL_{func,shift}_{ss,tt,ff}.sdc` |

`build/handoff/MANIFEST.tsv` lists every file with the build level it comes from, its mode and corner,
the target that made it and its SHA-256. The SRAM macros have no layout in the
kit and stay abstracts in both GDS files. The kit has one RC model, so the
three SPEF files of a level are one extraction. Each delivered SDC is the
working constraints with the reference register of every port budget written
out for its corner, so any timer that reads Tcl reads it alone.

`make handoff-check` runs three checks. Each Liberty view must agree with its
own level's port timing in the view's mode within 5 ps (worst 1.11 ps, the
release 1.1 cluster at SS in both modes; 1.04 ps in release 1.0.1). Every port
arc of each view must meet its budget as the level above sees it in that mode,
without clock reconvergence credit or driving cell, at SS, TT and FF. Each
delivered SDC must give the working constraints' port slacks within 1 ps
(largest difference 0.000 ps). `make handoff-check-fault` shows each check
failing on a bad input: a shifted arc, a late output, the cluster's func view
in the shift check and a moved reference pin. At SS the cluster's shift view
gives `rst_n` a setup margin of +141.36 ps, as the level does, where its func
view gives +767.80 ps ([runs/views_2_modes.rst](runs/views_2_modes.rst)). The
integration notes ([doc/integration.rst](doc/integration.rst)) give the pins,
the clock contract, the budgets, resets, scan, power and the register map.

The known open items are listed below.

| Item | Figure | Cause |
|---|---|---|
| Cluster static drop (tool item), released cluster, ECO level and grade | 4.12% VSS, 3.33% VDD in the sign-off model at 1.15 GHz, 4.33% and 3.50% at 1.25 GHz; own check 1.36% and 1.21%, and 1.46% and 1.40% | the sign-off command takes a hardened tile's current at its whole supply pins |
| Grade tile utilization | 63.01% of the released outline in the finished layout (63.0% as the check rounds it; 62.4% placed) | setup repair at 800 ps; five attempts to lower it are in grade run 2 |
| Result queue's last-flag mutant | survives in the cluster's draw | believed equivalent; its proof did not decide within the time box |
| SRAM figures | 3 and 7 mW, typical views | the memory release gives estimates only; power, drop and macro timing rest on them |

The optimistic reset arcs through the cluster's view in shift mode, an open
item of release 1.1, are closed. Shift mode now has views of its own, and the
hand-off checks and fault run pass on them (views run 2). The `CYCLES` high
bits, also open in release 1.1, are closed by a formal proof of the counter's
rule from any count on the patched RTL, which fails as it must on a counter
with its carry cut at bit 20 and on seven other faults ([runs/formal_1_cycles.rst](runs/formal_1_cycles.rst));
it covers the register file's counter and its read, not the ring's response
path, and takes the busy signal as given.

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
levels, then the release 1.1 ECO on the routed cluster (`make eco`) and both
levels of the 1.25 GHz grade. `make feeds`, `make feeds-grade` and `make
bumps` write the tiles' and the cluster's supply feed points into the sign-off
configuration from the routed clusters. `make path-classes-LEVEL-STAGE`
prints the worst setup endpoint of each path class of a saved stage.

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
the four-state reset simulation. The ECO of release 1.1 runs on the cluster
that the layout step routed, followed by its own layout gate, slack check,
early run and equivalence check, beside the sign-off command's function
checks of the ECO level. The 1.25 GHz grade is synthesized and laid out
beside the released levels and judged by the same gate, slack check, early
run, equivalence and floorplan check; its function is that of release 1.1,
which the function steps judge. Each step prints its log, result and time, and a
summary ends the run. Results are in `build/ci/`. The last clean run, of
commit a2ead3d from a clean clone with an empty HOME, passed every one of its
29 steps in 22 minutes 31 seconds (1,351 s of steps, with the hand-off checks
of sign-off run 9 running beside it for its first 18 minutes), against the
30 minute aim; the longest steps were the cluster's and the ECO level's
function checks.
[runs/ci_1_time.rst](runs/ci_1_time.rst) has the earlier breakdown.

`make signoff` rebuilds both levels, the ECO and the grade and runs the whole
sign-off command on the tile, the released cluster, the ECO level and the
grade's two levels, followed by the project's own target checks (`make
checks`, `make checks-eco`, `make checks-grade`);
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Only SIGNOFF PASS at every
level signs the design off.

`make checks` covers what the sign-off command does not measure: the cluster's
aspect ratio, insertion delay, skew, the macro clock rule, SLVT share,
utilization, channels, the withdrawn macro, the four-state reset simulation,
scan shift through all 36 chains, flat timing across the hierarchy, and the
top's static drop with each tile's current drawn along its supply pins
(`make checks-top-ir`). That last check stands in for the sign-off command's
drop item at the cluster, which stays open as a tool item in
`signoff/pending`, and it reads the power of both whole sign-off runs.
`make checks-faults` runs each of these checks once on an input made faulty on
purpose, and then the hand-off's fault cases (`make handoff-check-fault`), and
passes only if every one fails there. `make formal-mutants`
proves three of the sign-off command's surviving mutants equivalent to the
design and shows each proof failing on a mutant that the testbench kills
([runs/mutants_2_proof.rst](runs/mutants_2_proof.rst)); it runs outside CI.

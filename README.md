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

Release 1.3.1 is the current release. It delivers the layouts of release
1.3 unchanged, with a hand-off whose own checks pass. Release 1.3 brought
the 1.25 GHz grade's cluster to revision 3 of the register map with a
metal-only fix, `irc_cluster_1250_eco2`, on a rebuild of `irc_cluster_1250`
that holds 117 spare cell groups (1,638 cells) in its top band. The fix
stops `CYCLES` at 0xFFFFFFFF until the next accepted `OP` write or core
reset and reads `ID` as revision 3 (0x49524303). It wires 21 spares of 8
groups and reroutes 64 nets, so seven masks (M1 to M4, V1 to V3) change and
no cell is added, removed, moved or resized. The grade's tile
`irc_tile_1250` is unchanged, and the 1.15 GHz product keeps release 1.1
(`irc_cluster_eco1`, revision 2). Every level is built at full size and
routed to GDS with no router or DRC violation: four tiles of 227 x
127.71 um and a cluster of 478 x 367.42 um (1.301:1), 84 macros, and
340,616 cells in the finished layout over all levels of the fix (sign-off
run 10), against 335,814 at 1.15 GHz (sign-off run 8).

- The tiles are **signed off**. `irc_tile_1250` ends in SIGNOFF PASS again in
  sign-off run 10, and `irc_tile` in sign-off run 8 and again, with the
  same figures, in hand-off run 3.
- No cluster is **signed off**. The whole runs of the spare base and the fix
  (sign-off run 10) end in SIGNOFF OPEN with every check passed but the
  static drop, as do those of `irc_cluster_eco1` (sign-off run 8) and the
  release 1.2 cluster (sign-off run 9). The drop is a tool item, listed under
  the open items below, and the own drop check passes on every cluster
  layout.
- The hand-off passes its checks. The views of every delivered level agree
  with their levels within 1.11 ps, every port budget is met through them,
  and the check's five fault cases are caught (hand-off run 3). Release 1.3
  had failed 3 of 24 view comparisons on `rst_n`: the views were right, and
  the check had compared them with the wrong end (views run 3).

The release notes ([doc/release_notes.rst](doc/release_notes.rst)) give each
release's changes, build and figures. Figures that rest on the typical-only
SRAM views are estimates.

## Releases

Each release is named by the commit whose layouts its sign-off run built.

| Release | Commit | Change | Figures |
|---|---|---|---|
| 1.0 | 7772b08 | first release: both levels at full size, tile signed off, cluster open on the drop tool item | sign-off run 5 |
| 1.0.1 | e12684d | delivered SDC files that stand alone; every port arc of both timing views meets its budget; the ring chain's scan enable timed in shift mode; layouts rebuilt (tile scan output drivers, input hold at every corner, scan enable slew) | sign-off run 6 |
| 1.1 | 2e046bf | `CYCLES` register at 0x18 and `ID` revision 2, an ECO on the routed cluster of 1.0.1 (level `irc_cluster_eco1`); tile unchanged | sign-off run 8 |
| 1.2 | cffef20 | 1.25 GHz speed grade of release 1.1's function (levels `irc_tile_1250` and `irc_cluster_1250`); timing views of each mode for every delivered level; release 1.1's levels unchanged | sign-off run 9 (grade), run 8 (1.1) |
| 1.3 | b5288e3 | `irc_cluster_1250` rebuilt with 117 spare cell groups in its base layers; metal-only fix `irc_cluster_1250_eco2` on it (`CYCLES` stops at all ones, `ID` revision 3); `irc_tile_1250` unchanged | sign-off run 10 |
| 1.3.1 | 20e9329 | hand-off only: the view check compares the `rst_n` arcs at the right end, so the release 1.3 views pass it unchanged; the grade's clock check reports functional skew and the spare flops' clock; layouts of release 1.3, DEF files identical | hand-off run 3 (layouts: sign-off run 10) |

## Targets and results

The targets of the specification are listed below with the measured results
of the released cluster, the grade and the fix level. Each release 1.1 cell
gives the tile (`irc_tile`) and the ECO level (`irc_cluster_eco1`), each
release 1.2 cell the grade's tile and cluster, and each release 1.3 cell the
fix level `irc_cluster_1250_eco2`.

| Target | Limit | Release 1.1, 1.15 GHz | Release 1.2, 1.25 GHz | Release 1.3, 1.25 GHz | Source |
|---|---|---|---|---|---|
| Core clock, setup SS with 5% OCV / hold FF | 869.5 ps; 800 ps for the grade | tile +20.7 / +4.1 ps; cluster +19.2 / +8.1 ps (worst path: the `CYCLES` incrementer) | tile +25.7 / +4.0 ps; cluster +18.9 / +6.6 ps | +30.5 / +7.4 ps (worst path: the update adder; base the same) | sign-off runs 8, 9 and 10 |
| Shift mode, setup SS / hold FF | 100 MHz, 3.0 ns port budgets | tile +6.00 ns / +4.1 ps; cluster +131.9 / +8.1 ps | not recorded at the level (flat figures below) | +139.8 / +7.4 ps (base +139.9 / +7.4 ps) | sign-off runs 6, 8 and 10 |
| Flat timing, func SS / FF; shift SS / FF | 0 | +6.3 / +6.1; +125.5 / +6.1 ps | +18.5 / +6.1; +146.2 / +6.1 ps | +16.8 / +6.1; +96.4 / +6.1 ps (base +19.5 / +6.1; +96.5 / +6.1 ps) | target checks of runs 8, 9 and 10 |
| Port budgets through the timing views | every arc, SS, TT and FF, both modes | tile +5.02 ps (`scan_in[5]` hold, SS); cluster +10.84 ps (`pnl_data[24]` hold, FF) | tile +4.46 ps (`bc_data[35]` hold, SS); cluster +8.98 ps (`pnl_data[232]` hold, FF) | cluster +10.19 ps (`pnl_data[243]` hold, FF); views within 0.79 ps of the level, `rst_n` included (release 1.3.1) | hand-off checks of runs 6, 8, 9 and 10 and hand-off run 3; views runs 1 to 3 |
| Insertion delay | 650 ps | 534.4 ps flat (tile alone 272.8 ps) | 555.7 ps flat | 534.7 ps flat | target checks of runs 6, 8, 9 and 10 |
| Skew | 60 ps in a tile, 120 ps across | 34.1 / 70.2 ps | 48.5 / 73.3 ps | 48.5 / 92.7 ps (base 48.5 / 92.9 ps), the same over functional sinks alone; spare flops 470.4 to 515.7 ps | target checks of runs 6, 8, 9 and 10; clock run 1 |
| Macro clocks ahead of their registers | 0 to 40 ps | 4.8 to 26.7 ps, all 84 macros | 0.2 to 39.7 ps | 0.2 to 39.7 ps | target checks of runs 6, 8, 9 and 10 |
| SLVT share | at most 28% | tile 3.0%, top 7.7% | tile 5.0%, top 8.8% | tile 5.0%, top 8.2% | target checks of runs 6, 8, 9 and 10 |
| Tile utilization | 63% | 62.8% (62.3% placed) | 63.0% (63.01% unrounded; 62.4% placed) | 63.0% (tile of release 1.2) | target checks of runs 6, 9 and 10 |
| Channels / aspect | 12 um / about 1.3:1 | 10.0 um / 1.301 | 10.02 um / 1.301 | 10.02 um / 1.301 | target checks of runs 6, 9 and 10 |
| Static drop, tile | 1% per rail | 0.90% fed at the M7 crossings | 0.94% VDD, 0.92% VSS | 0.94% VDD, 0.92% VSS | sign-off runs 6, 9 and 10 |
| Static drop, top | 2% per rail | own check 1.21% / 1.36%; 3.33% / 4.12% in the sign-off model (open) | own check 1.40% / 1.46%; 3.50% / 4.33% in the sign-off model (open) | own check 1.50% / 1.57%; 3.50% / 4.33% in the sign-off model (open) | sign-off runs 8, 9 and 10 and their checks |
| Power (workload, TT) | (estimate) | tile 152.3 mW, cluster 672.2 mW | tile 160.0 mW, cluster 706.4 mW | tile 160.0 mW, cluster 706.9 mW | sign-off runs 8, 9 and 10 |
| Macros | 84, no 256x64 | 84 (80 x 128x64, 4 x 256x128) | 84, no 256x64 | 84, no 256x64 | target checks |
| Scan | full scan, 36 chains | all 36 shift (longest 2,998, ring chain 141) | all 36 shift (tile chains interleaved, plan, section 9.3) | all 36 shift (longest 3,015, ring chain 145) | target checks of runs 8, 9 and 10 |
| Cells, finished layout | about 340,000 as placed | 335,814 | 338,452 | 340,616 (267,467 synthesized cells in the sign-off command's count) | sign-off runs 8, 9 and 10 |
| FP32 throughput | 32 products a cycle | 32.000 at the ports and from two `CYCLES` totals | 32.000 at the ports and from two `CYCLES` totals | 32.000 at the ports and from two `CYCLES` totals | bench `+test=workload` |
| FP64 throughput | 8 FMAs a cycle | 8.000 issued while every tile holds a panel; 3.895 sustained over 1,024 rows by 128 columns | 3.895 sustained | 3.895 sustained | tile bench `tile_rate`; bench `+test=resid` |
| Operand latency | at most 4 cycles | 4, asserted in the RTL | 4 (same RTL) | 4 (same RTL) | `a_operand_latency` |
| Crossbar | 1 cycle register to register | 1 | 1 (same RTL) | 1 (same RTL) | RTL |
| Coverage / mutants | 90% lines and branches; 85% of all, 70% of control | tile 100% / 100%, 29/30, 20/20; cluster 99.93% / 99.83%, 28/30, 19/20 | tile 100% / 100%, 29/30, 20/20; cluster 99.93% / 99.83%, 28/30, 19/20 | 99.93% / 99.83%, 28/30, 19/20; 11/11 own mutants of the saturation | sign-off runs 8, 9 and 10; saturation run 1 |
| Equivalence | proved | ECO netlist against the patched RTL (`make equiv-irc_cluster_eco1`, 10 s) | both netlists (`make equiv-irc_tile_1250 equiv-irc_cluster_1250`) | fix netlist against the patched RTL (`make equiv-irc_cluster_1250_eco2`, 9 s); 6 of 6 items in sign-off | CI; fix run 1; sign-off run 10 |
| Fix size | the level's goals | 512 cells added, 226 removed, 0 moved, 1,230 nets rerouted | no fix | 0 cells added, removed, moved or resized; 64 nets rerouted (goal 64); 17 of 17 frozen items unchanged | sign-off runs 8 and 10 |

The sign-off command's power adds the configured macro figure (3 mW per
128x64, 7 mW per 256x128) to each macro's own Liberty power, so it is
conservative. On the specification's SRAM figures alone the cluster draws
400.8 mW (release 1.0.1, sign-off run 6) and 410.4 mW at 1.25 GHz (sign-off
run 9). The release notes derive both.

The runs behind these figures are recorded in
[runs/signoff_10_spares.rst](runs/signoff_10_spares.rst) (release 1.3),
[runs/signoff_9_grade.rst](runs/signoff_9_grade.rst) (release 1.2),
[runs/signoff_8_release.rst](runs/signoff_8_release.rst) (release 1.1, layouts
of commit 2e046bf) and [runs/signoff_6_release.rst](runs/signoff_6_release.rst)
(release 1.0.1). The grade's path classes come from grade runs 1 and 2
([runs/grade_1_paths.rst](runs/grade_1_paths.rst),
[runs/grade_2_scan_ports.rst](runs/grade_2_scan_ports.rst)), the views of
each mode from [runs/views_2_modes.rst](runs/views_2_modes.rst) and the
`CYCLES` proof from [runs/formal_1_cycles.rst](runs/formal_1_cycles.rst). The
spares and the fix of release 1.3 are recorded in
[runs/spares_1_base.rst](runs/spares_1_base.rst) and
[runs/eco2_1_timing.rst](runs/eco2_1_timing.rst), and the saturation of
`CYCLES` in
[runs/saturation_1_directed.rst](runs/saturation_1_directed.rst). Release
1.3.1's hand-off is recorded in
[runs/handoff_3_release.rst](runs/handoff_3_release.rst), the trace of the
views' `rst_n` arcs in [runs/views_3_bound.rst](runs/views_3_bound.rst), the
skew of the spare base in [runs/clock_1_skew.rst](runs/clock_1_skew.rst) and
its flat shift path in
[runs/shift_3_reset_path.rst](runs/shift_3_reset_path.rst).

## Open items

The known open items are listed below.

| Item | Figure | Cause |
|---|---|---|
| Cluster static drop (tool item), released cluster, ECO level, grade, spare base and fix | 4.12% VSS, 3.33% VDD in the sign-off model at 1.15 GHz, 4.33% and 3.50% at 1.25 GHz; own check 1.36% and 1.21%, 1.46% and 1.40% in release 1.2, and 1.57% and 1.50% in release 1.3 | the sign-off command takes a hardened tile's current at its whole supply pins |
| Grade tile utilization | 63.01% of the released outline in the finished layout (63.0% as the check rounds it; 62.4% placed) | setup repair at 800 ps; five attempts to lower it are in grade run 2 |
| No spare cells in the grade tile | `irc_tile_1250` has none | its outline is at the 63% utilization target, so a fix inside a tile takes the all-layer route of release 1.1 |
| Skew across the grade's cluster | 92.9 ps at the spare base and 92.7 ps at the fix (limit 120 ps), against 73.3 ps in release 1.2; set by functional sinks (earliest an update adder register at 441.8 ps, latest a tile 0 register at 534.7 ps) | the delay line ahead of the top's tap took one buffer instead of three, so the top's mean clock arrival came 24 ps ahead of the tiles'; a next base would step the line by the registers' mean, end it with a finer step and aim at the routed offset (clock run 1) |
| `CYCLES` saturation | reached from presets of the counter only; no mutant of the new condition in the sign-off command's draw | no run counts 2^32 cycles, so the directed run (saturation run 1) and its 11 own mutants stand for it, and the stop at all ones is proved on the RTL |
| Result queue's last-flag mutant | survives in the cluster's draw | believed equivalent for the reason in the plan (section 7.2); its proof did not decide within the time box |
| SRAM figures | 3 and 7 mW, typical views | the memory release gives estimates only; power, drop and macro timing rest on them |

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | architecture, floorplan, clocking, derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, operations, results, resets, throughput |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and their tests |
| [doc/integration.rst](doc/integration.rst) | hand-off views and integration notes |
| [doc/release_notes.rst](doc/release_notes.rst) | each release's changes, build and figures |
| [runs/](runs/) | run table and records |

## Building

The tools are listed in [tools/README.rst](tools/README.rst). The project needs
the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Verilator, SymbiYosys, Python 3 and the sign-off command `signoff`, which
judges every level. `make` rebuilds every result from the committed files into
`build/`: synthesis, layout, GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels, then the release 1.1 ECO on the routed cluster (`make eco`), both
levels of the 1.25 GHz grade and the metal-only fix of release 1.3 on the
grade's cluster (`make eco2`). `make handoff` gathers the delivered views
under `build/handoff/` with a manifest, and `make handoff-check` checks them.
`make feeds`, `make feeds-grade` and `make bumps` write the tiles' and the
cluster's supply feed points into the sign-off configuration from the routed
clusters. `make path-classes-LEVEL-STAGE` prints the worst setup endpoint of
each path class of a saved stage.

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
run, equivalence and floorplan check. Its function is that of release 1.1,
which the function steps judge. The fix of release 1.3 has steps of its
own: its function checks with the directed saturation run on the patched
RTL, its stage on the grade's cluster that CI routed, and that stage's gate,
slack check, early run and equivalence check. Each step prints its log,
result and time, and a summary ends the run. Results are in `build/ci/`.

The last clean run (CI run 4), of commit 452ffef from a clean clone with an
empty HOME, passed every one of its 35 steps in 26 minutes 42 seconds
(1,602 s of wall time in the summary), against the 30 minute aim. The
longest steps were the function checks of the fix level, the cluster and
the ECO level (704, 695 and 686 s).
[runs/ci_1_time.rst](runs/ci_1_time.rst) has the earlier breakdown.

`make signoff` rebuilds both levels, the ECO, the grade and the fix and runs
the whole sign-off command on the tile, the released cluster, the ECO level,
the grade's two levels and the fix level, followed by the project's own
target checks (`make checks`, `make checks-eco`, `make checks-grade`, `make
checks-grade-eco2`).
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
passes only if every one fails there. `make formal-cycles` proves the
`CYCLES` counter's rule of release 1.1 from any count. `make formal-mutants`
proves three of the sign-off command's surviving mutants equivalent to the
design and shows each proof failing on a mutant that the testbench kills
([runs/mutants_2_proof.rst](runs/mutants_2_proof.rst)). It runs outside CI.

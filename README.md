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

Release 1.5 is the current release. It carries the reset handshake fixes
of releases 1.4 and 1.5 in both delivered cluster levels (interface
specification, section 6). A core reset no longer changes the ring
handshake, so every ring access is decided once by the core, ends with ERR
only if it had no effect, and never has its response rewritten while the
ring side copies it; `pnl_ready`, `res_valid` and `ring_out_valid` fall as
their reset pin falls; and a ring reset no longer lets the core take a
request again, so an `OP` write that the ring reset meets starts its
operation once or not at all. The 1.15 GHz product `irc_cluster_eco1`
(register map revision 2) is the ECO on the routed cluster of release
1.0.1, made from both of its changes. The 1.25 GHz product
`irc_cluster_1250_eco2` (revision 3) is the metal-only fix on the grade's
spare base `irc_cluster_1250`, which release 1.5 built again from the fixed
sources; the fix wires 22 spares of 9 groups and 66 nets on M1 to M4, and
adds, removes, moves or resizes no cell. The tiles are unchanged, and so is
`ID`, so a driver cannot tell a level of release 1.5 from the same level of
1.1 or 1.3 by it. Every level is built at full size and routed to GDS with
no router or DRC violation: four tiles of 227 x 127.71 um and a cluster of
478 x 367.42 um (1.301:1) with 84 macros.

- The tiles are **signed off**: `irc_tile` and `irc_tile_1250` end in SIGNOFF
  PASS in sign-off run 11.
- No cluster is **signed off**. The whole runs of `irc_cluster_eco1` and of
  `irc_cluster_1250_eco2` (sign-off run 13) end in SIGNOFF OPEN with every
  check passed but the static drop, a tool item listed under the open items
  below, as in every earlier release. The own drop check passes on both
  layouts.
- The target checks pass on both products, flat timing included (grade
  +2.0 ps at SS, little margin).
- The hand-off passes all of its checks: 24 of 24 view comparisons (largest
  mismatch 1.10 ps), 24 of 24 port budgets, the delivered SDC check, and
  every fault case fails as it must (hand-off run 6).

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
| 1.4 | dda51df | reset handshake fix in both delivered cluster levels: `irc_cluster_eco1` made again as the ECO on 1.0.1 with both changes, `irc_cluster_1250` built again from the fixed sources and `irc_cluster_1250_eco2` as the metal-only fix on it; tiles and `ID` unchanged | sign-off run 11, hand-off run 4 |
| 1.4.1 | c1fb802 | `irc_cluster_1250` built again with its clock gate's and tap's delay lines set by the registers' arrivals, and `irc_cluster_1250_eco2` made again on it; other levels those of 1.4 | sign-off run 12 (grade's cluster), run 11 (other levels), hand-off run 5 |
| 1.5 | dfde3c8 | ring reset fix in both delivered cluster levels: the ring reset sets the core's acknowledge, which the node sees high from the reset's assertion, and the node waits for it after its own reset; `irc_cluster_eco1` made again as the ECO on 1.0.1, `irc_cluster_1250` built again and `irc_cluster_1250_eco2` made again on it; tiles and `ID` unchanged | sign-off run 13, hand-off run 6 |

## Targets and results

The targets of the specification are listed below with the measured results
of the two delivered products of release 1.5. Each 1.15 GHz cell gives the
tile `irc_tile` and the ECO level `irc_cluster_eco1`, each 1.25 GHz cell the
tile `irc_tile_1250` and the fix level `irc_cluster_1250_eco2`. Earlier
releases' figures are in the release notes.

| Target | Limit | 1.15 GHz | 1.25 GHz | Source |
|---|---|---|---|---|
| Core clock, setup SS with 5% OCV / hold FF | 869.5 ps; 800 ps for the grade | tile +20.7 / +4.1 ps; cluster +22.5 / +6.1 ps | tile +25.7 / +4.0 ps; cluster +21.6 / +6.1 ps | sign-off runs 11 (tiles) and 13 |
| Port registers near the mean clock | 5% of the period | 38.4 ps from the mean (43.5 ps allowed) | 26.0 ps from the mean (40 ps allowed) | sign-off run 13 |
| Flat timing, func SS / FF; shift SS / FF | 0 | +13.7 / +6.1; +124.0 / +6.1 ps | +2.0 / +6.0; +134.5 / +6.0 ps | target checks of sign-off run 13 |
| Port budgets through the timing views | every arc, SS, TT and FF, both modes | tile +5.02 ps (SS); cluster +13.67 ps at FF, +24.16 ps at TT, +31.39 ps at SS | tile +4.46 ps (`bc_data[35]` hold, SS); cluster +14.11 ps at FF, +20.05 ps at TT, +30.21 ps at SS | hand-off run 6 (24 of 24 comparisons, largest mismatch 1.10 ps) |
| Reset pin to gated port handshake | not timed (interface specification, section 6) | 437.3 / 467.4 ps (`rst_n` to `pnl_ready` / `res_valid`), 652.7 ps (`ring_rst_n` to `ring_out_valid`) | 434.5 / 486.5 ps, 721.5 ps | `make reset-ports`, reset run 2 |
| Insertion delay | 650 ps | 534.4 ps flat (tile alone 272.8 ps) | 524.3 ps flat (tile alone 270.5 ps) | target checks of sign-off run 13 |
| Skew | 60 ps in a tile, 120 ps across | 34.1 / 69.9 ps | 48.5 / 59.9 ps, the same over functional sinks; spare flops 476.5 to 515.8 ps | target checks of sign-off run 13 |
| Macro clocks ahead of their registers | 0 to 40 ps | 4.8 to 26.7 ps, all 84 macros | 0.2 to 39.7 ps, all 84 macros | target checks of sign-off run 13 |
| SLVT share | at most 28% | tile 3.0%, top 8.0% | tile 5.0%, top 8.9% | target checks of sign-off run 13 |
| Tile utilization | 63% | 62.8% (62.3% placed) | 63.0% (63.01% unrounded; 62.4% placed) | target checks of runs 6 and 9 (tiles unchanged) |
| Channels / aspect | 12 um / about 1.3:1 | 10.0 um / 1.301 | 10.02 um / 1.301 | target checks of sign-off runs 11 and 13 |
| Static drop, tile | 1% per rail | 0.90% | 0.94% VDD, 0.92% VSS | sign-off run 11 |
| Static drop, top | 2% per rail | own check 1.21% / 1.36%; 3.33% / 4.12% in the sign-off model (open) | own check 1.40% VDD, 1.44% VSS; 3.50% / 4.33% in the sign-off model (open) | sign-off run 13 and its checks |
| Power (workload, TT) | (estimate) | tile 152.3 mW, cluster 672.2 mW | tile 160.0 mW, cluster 707.0 mW | sign-off runs 11 (tiles) and 13 |
| Macros | 84, no 256x64 | 84 (80 x 128x64, 4 x 256x128) | 84, no 256x64 | target checks |
| Scan | full scan, 36 chains; the six reset synchronizer flops have no scan twin | all 36 shift (longest 2,994, ring chain 142) | all 36 shift (longest 3,013, ring chain 146) | target checks of sign-off run 13 |
| FP32 throughput | 32 products a cycle | 32.000 at the ports and from two `CYCLES` totals | 32.000 at the ports and from two `CYCLES` totals | bench `+test=workload` |
| FP64 throughput | 8 FMAs a cycle | 8.000 issued while every tile holds a panel; 3.895 sustained over 1,024 rows by 128 columns | 3.895 sustained | tile bench `tile_rate`; bench `+test=resid` |
| Operand latency | at most 4 cycles | 4, asserted in the RTL | 4 (same RTL) | `a_operand_latency` |
| Crossbar | 1 cycle register to register | 1 | 1 (same RTL) | RTL |
| Reset behaviour | interface specification, section 6 | bench runs `pulse_write`, `reset_edge` (with 128 ring reset pulses over `OP` writes), `pulse_read` pass; RTL assertion `response_stable` holds; `make formal-cycles` 50 of 50 and `make formal-handshake` 8 of 8 right | the same runs and proofs | sign-off run 13 (bench 16 of 16 items); reset run 2 |
| Coverage / mutants | 90% lines and branches; 85% of all, 70% of control | cluster 99.93% / 99.83%, 29/30, 19/20 | cluster 99.93% / 99.83%, 29/30, 19/20 (the same two survivors) | sign-off run 13 |
| Equivalence | proved | ECO netlist against the patched RTL (`make equiv-irc_cluster_eco1`, 14 s); 6 of 6 items in sign-off | base and fix (`make equiv-irc_cluster_1250 equiv-irc_cluster_1250_eco2`, 14 and 13 s); 6 of 6 items in sign-off | reset run 2; sign-off run 13 |
| Fix size | the level's goals | 1,046 cells added, 591 removed, 0 moved, 2,302 nets rerouted (goals 1,300, 800, 0, 2,500) | 0 cells added, removed, moved or resized; 66 nets rerouted (goal 66) | sign-off run 13 |

The sign-off command's power adds the configured macro figure (3 mW per
128x64, 7 mW per 256x128) to each macro's own Liberty power, so it is
conservative. On the specification's SRAM figures alone the cluster draws
400.8 mW (release 1.0.1, sign-off run 6) and 410.4 mW at 1.25 GHz (sign-off
run 9). The release notes derive both.

The runs behind these figures are recorded in
[runs/signoff_13_ring.rst](runs/signoff_13_ring.rst) (release 1.5),
[runs/reset_2_ring.rst](runs/reset_2_ring.rst) (its fix),
[runs/signoff_12_clock.rst](runs/signoff_12_clock.rst) (release 1.4.1),
[runs/clock_2_gate.rst](runs/clock_2_gate.rst) (its clock balance),
[runs/signoff_11_handshake.rst](runs/signoff_11_handshake.rst) (release 1.4) and
[runs/reset_1_handshake.rst](runs/reset_1_handshake.rst) (its fix), and earlier ones in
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
| Cluster static drop (tool item), every cluster level | 4.12% VSS, 3.33% VDD in the sign-off model at 1.15 GHz, 4.33% and 3.50% at 1.25 GHz; own check 1.36% and 1.21% at 1.15 GHz and 1.44% and 1.40% at 1.25 GHz (sign-off run 13) | the sign-off command takes a hardened tile's current at its whole supply pins |
| Grade's base | no whole sign-off run of `irc_cluster_1250` itself | its flow report, equivalence and the fix level's whole run stand for it (reset run 2, sign-off run 13) |
| Reset cases not run or not timed | the reset pin to port delays are not timed; the bench's ring reset sweep falls at fixed offsets from a ring edge, with two pulse widths for each LOAD length; the proofs hold `test_mode` low, take no skew between the descriptor bits and show no bound on the node's wait after a reset; the rules of interface section 6 hold with `test_mode` low only (design review H7) | reset runs 1 and 2 |
| Node's wait after its reset | the two-clock proof passes without it | a request needs a three-flit frame after the node's reset, by which time the acknowledge that the reset raises has filled the node's synchronizer, so the wait is a second guard that no test can show |
| `ID` unchanged in releases 1.4 and 1.5 | revisions 2 and 3 as in releases 1.1 and 1.3 | a driver cannot tell a level with the reset handshake fixes from one without |
| Grade tile utilization | 63.01% of the released outline in the finished layout (63.0% as the check rounds it; 62.4% placed) | setup repair at 800 ps; five attempts to lower it are in grade run 2 |
| No spare cells in the grade tile | `irc_tile_1250` has none | its outline is at the 63% utilization target, so a fix inside a tile takes the all-layer route of release 1.1 |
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
levels, then the ECO of releases 1.1 and 1.4 on the routed cluster (`make
eco`), both levels of the 1.25 GHz grade and the metal-only fix on the
grade's cluster (`make eco2`). `make handoff` gathers the delivered views
under `build/handoff/` with a manifest, and `make handoff-check` checks them.
`make feeds`, `make feeds-grade` and `make bumps` write the tiles' and the
cluster's supply feed points into the sign-off configuration from the routed
clusters. `make path-classes-LEVEL-STAGE` prints the worst setup endpoint of
each path class of a saved stage, and `make reset-ports RESET_PORTS_LEVEL=LEVEL`
the delays from the reset pins to the gated port handshakes of a routed
cluster level.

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
the four-state reset simulation. The ECO runs on the cluster
that the layout step routed, followed by its own layout gate, slack check,
early run and equivalence check, beside the sign-off command's function
checks of the ECO level. The 1.25 GHz grade is synthesized and laid out
beside the released levels and judged by the same gate, slack check, early
run, equivalence and floorplan check. Its function is that of the ECO
level, which the function steps judge. The metal-only fix has steps of its
own: its function checks with the directed saturation run on the patched
RTL, its stage on the grade's cluster that CI routed, and that stage's gate,
slack check, early run and equivalence check. Each step prints its log,
result and time, and a summary ends the run. Results are in `build/ci/`.

The last clean run (CI run 5), of commit eb70a26 from a clean clone on this
machine with an empty HOME, passed every one of its 35 steps in 51 minutes
51 seconds (3,111 s of wall time in the summary), beside other work and
over the 30 minute aim; it ran beside a whole sign-off run, which the
memory could not hold, so that run was stopped by the system and run again
alone. The longest steps were the function checks of the ECO level, the fix
level and the cluster (1,158, 1,138 and 1,059 s).
[runs/ci_1_time.rst](runs/ci_1_time.rst) has the earlier breakdown.
Release 1.5 had no clean-clone run of its own before it was committed; its
layouts were rebuilt and judged in the working build (sign-off run 13).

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
`CYCLES` counter's rule of release 1.1 from any count, and that the core
takes each ring request once across ring resets. `make formal-handshake`
proves on two free clocks, with synchronizers that may settle one edge late,
that a request is taken at most once, never after the first edge of a later
ring reset, and answered only after the core took it. Both show their proofs
failing on the handshake before the fix. `make formal-mutants`
proves three of the sign-off command's surviving mutants equivalent to the
design and shows each proof failing on a mutant that the testbench kills
([runs/mutants_2_proof.rst](runs/mutants_2_proof.rst)). The proofs run
outside CI.

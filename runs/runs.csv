run,level,date,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,cells,notes
synth_1,irc_tile,2026-12-21,synth,-110.1,-2815,,,,,,57403,first full-size synthesis; ideal clocks
synth_1,irc_cluster,2026-12-21,synth,-60.5,-5800,,,,,,35507,first full-size synthesis; tiles as black boxes
synth_2,irc_tile,2026-12-21,synth,-19.8,-201,,,,,,57553,FMA and reduction and adder stages rebalanced
cluster_1a,irc_cluster,2026-12-21,place,-38.1,-87.5,0.0,fails,,153562,75.3,52157,92 um band; routability check fails at the store macros (1032 crowded places)
cluster_1b,irc_cluster,2026-12-21,place,-41.5,-56.3,0.0,0,,158837,72.8,52868,104 um band; routability check passes
tile_0,irc_tile,2026-12-21,place,0.0,0.0,-11.9,0,,25830,69.8,66284,210 x 123 um outline; hold before the clock tree
tile_0,irc_tile,2026-12-21,final,26.1,0.0,5.7,0,0,25830,71.9,72235,5223 hold buffers; chains cross clock gates; macros clocked with their registers
tile_1,irc_tile,2026-12-21,final,14.3,0.0,2.1,0,0,29028,62.7,68277,236 x 123 um; chains by clock gate; 829 hold buffers; sign-off hold -1.5 ps at FF on three macro inputs
tile_2,irc_tile,2026-12-21,place,0.0,0.0,-5.9,0,,29028,62.2,67343,input ports buffered; hold before the clock tree
tile_2,irc_tile,2026-12-21,final,26.5,0.0,6.2,0,0,29028,62.8,68263,macros 26 to 35 ps ahead of their registers; 135 hold buffers; sign-off setup +35.4 and hold +4.7 ps
cluster_2a,irc_cluster,2026-12-21,route,0.0,0.0,0.0,0,53,177440,72.9,63805,236 um tile; trunk buffers 100 um apart; side pins on M6 left 53 router faults against the edge straps
cluster_2b,irc_cluster,2026-12-21,route,-14.5,-14.5,0.0,0,0,177440,73.0,64508,side pins on M4; trunk buffers 220 um apart; slack on global-route estimates
cluster_3,irc_cluster,2026-12-21,final,2.0,0.0,0.0,0,0,177440,72.8,62110,trunk of 5 buffers and tap delay line; SLVT scan port chains 140 um apart; slack extracted at SS and FF
tile_3,irc_tile,2026-12-21,final,18.5,0.0,6.4,0,0,29028,62.9,68566,scan inputs joined to their registers after placement repair; 615 hold buffers; register clocks up to 269 ps; reverted to tile_2
cluster_5,irc_cluster,2026-12-21,final,7.4,0.0,0.0,0,0,177440,72.9,62558,scan_en free and test_mode at 1 in the flow; input ports buffered; sign-off slack and electrical pass but for their pending rows
signoff_2,irc_tile,2026-12-21,signoff,15.7,0.0,5.4,0,0,29028,62.8,68326,whole sign-off run from an empty build folder: SIGNOFF PASS; figures recorded in runs/signoff.csv
cluster_6,irc_cluster,2026-12-21,final,,,,0,0,177440,72.9,62727,M8 and M9 straps of each rail every 5.2 um; bump feed points; top drop 5.41% in the sign-off model and 1.41% with tile current along its pins
signoff_3,irc_cluster,2026-12-21,signoff,16.7,0.0,6.1,0,0,177568,72.9,62727,first whole cluster sign-off run: SIGNOFF OPEN with ir alone (tool item); figures recorded in runs/signoff.csv
signoff_4,both,2026-12-21,signoff,15.7/16.7,0.0,5.4/6.1,0,0,29028/177568,62.8/72.9,68326/62727,whole runs on the final testbench: tile SIGNOFF PASS; cluster SIGNOFF OPEN with ir alone (tool item)
outline_1,irc_tile,2026-12-21,final,23.5,0.0,4.6,0,0,28990,62.9,68740,tile 227 x 127.71 um from the cluster's 1.3:1 aspect; macro clock buffers chosen per macro; skew 36.8 ps with macros
outline_1,irc_cluster,2026-12-21,final,18.6,0.0,7.2,0,0,175627,73.5,61885,cluster 478 x 367.42 um (1.301); store macros 27 to 32 ps ahead of their registers; slack by the sign-off command's slack check
shift_1,both,2026-12-21,signoff,5882/4341,0.0,20.0/51.0,0,0,28990/175627,62.9/73.5,68740/61885,scan_en timed in shift mode; slack and hold of the enable tree at SS and FF; ring chain enable held
tile_3,irc_tile,2026-12-21,signoff,,,,0,0,28990,62.9,68740,tile drop fed at the cluster's M7 crossings: 1.079% at a 10.8 um strap pitch; cluster M7 straps every 5.4 um
ci_1,both,2026-12-21,ci,,,,,,,,,CI steps side by side with pinned threads: clean run 718 s against 2005 s
signoff_5,both,2026-12-21,signoff,23.5/17.1,0.0,4.6/6.2,0,0,28990/175627,62.9/73.6,68740/63202,release run from a clean checkout: tile SIGNOFF PASS; cluster open on the ir tool item alone; figures recorded in runs/signoff.csv
checks_4,both,2026-12-21,checks,11.7,0.0,6.3,0,0,28990/175627,62.9/73.6,68740/63202,target checks of the release layout: all pass; aspect 1.301; insertion 504.5 ps; macros 3.0 to 36.2 ps ahead; flat slack shown
views_1,both,2026-12-22,signoff,20.7/22.5,0.0,4.1/8.2,0,0,28990/175627,62.8/73.5,68292/62360,port budgets through the timing views: release 1.0 cluster view 7.67 ps short on scan_out[1]; tile scan outputs on BUFx12f and input hold kept 12 ps at every corner; worst arc now +5.02 ps tile and +15.61 ps cluster
shift_2,irc_cluster,2026-12-22,signoff,4545/5390,0.0,16.0/334.1,0,0,175627,73.5,62360,ring chain enable timed in shift mode with clk and ring_clk related there; core chains then ring chain; false paths on the crossed input delays had failed the constrained check
handoff_2,both,2026-12-22,handoff,,,,,,,,,delivered SDC per level mode and corner with reference pins written out; port slacks equal to the working constraints within 0.000 ps; layout tool's pins had differed by 1.67 ps at tile TT
signoff_6,both,2026-12-22,signoff,20.7/22.5,0.0,4.1/8.2,0,0,28990/175627,62.8/73.5,68292/62360,release 1.0.1 from a clean checkout: tile SIGNOFF PASS; cluster open on the ir tool item alone; every target and hand-off check passes; figures recorded in runs/signoff.csv
eco_1,irc_cluster_eco1,2026-12-22,final,19.2,0.0,8.1,0,0,175627,73.6,62646,release 1.1 ECO on the routed 1.0.1 cluster: CYCLES and ID revision 2; changed registers found by simulating both syntheses; 464 gates and 33 registers copied in and 226 dead gates removed; released cells locked; repair on global-route estimates dropped after it padded 1658 released paths
signoff_7,both,2026-12-22,signoff,20.7/19.2,0.0,4.1/8.1,0,0,28990/175627,62.8/73.6,68292/62646,release 1.1: tile SIGNOFF PASS; ECO level passes every check but the ir tool item; frozen check 512 added 226 removed 0 moved 1230 nets rerouted; ECO netlist equivalent to the patched RTL
signoff_8,all,2026-12-22,signoff,20.7/22.5/19.2,0.0,4.1/8.2/8.1,0,0,28990/175627/175627,62.8/73.5/73.6,68292/62360/62646,release 1.1 from an empty build folder: tile SIGNOFF PASS; cluster and ECO level open on the ir tool item alone (command 1.6d reads the same 3.33/4.12%); final ECO bench coverage 99.93/99.83 mutants 28/30 19/20; every target and hand-off check passes
formal_1,irc_cluster_eco1,2026-12-22,formal,,,,,,,,,CYCLES rule on the patched irc_regs with free inputs: clear on OP; one more per busy cycle; hold; wrap at 2^32; zero after reset and the read of 0x18 proved by k-induction from an arbitrary count; start pulse matched with the accepted OP write by PDR from reset; the node passes no CYCLES write; 8 of 8 fault runs end with a counterexample (carry cut at bit 20 and saturation at step 1); CHECK formal_cycles PASS 19 19 in 22 s
views_2,both,2026-12-22,handoff,,,,,,,,,timing views of each mode: shift views from the shift constraints (cluster with the tile's shift views); each view compared with its level in its own mode (12 of 12 within 1.11 ps) and its budgets judged there; the func cluster view fails the shift comparison by 626.44 ps on rst_n at SS; rst_n margin through the shift view +141.36 ps as at the level
grade_1,both,2026-12-22,final,16.1/-18.9,0.0/-44.6,1.9/0.0,0,0,28990/175627,63.0/73.5,69335/61681,both levels at 800 ps with the released settings: tile meets in sign-off (+16.1 setup +1.9 hold) at 63.03% utilization; cluster misses on the scan outputs of tiles 0 and 2 under the 390 ps func budget (-18.9 ps in the flow report and -7.6 ps at SS alone); every other path class meets
grade_2,both,2026-12-22,final,25.7/18.9,0.0,4.0/6.6,0,0,28990/175627,63.0/73.5,69225/61552,tile chains interleaved with scan outputs at the east end of the port edge; every tile scan output buffered to its cluster port; setup repair before routing limited to failing paths; slack by the sign-off command; five attempts on the tile's area recorded
signoff_9,both,2026-12-22,signoff,25.7/18.9,0.0,4.0/6.6,0,0,28990/175627,63.0/73.5,69225/61552,1.25 GHz grade from an empty build folder: irc_tile_1250 SIGNOFF PASS (160.0 mW; drop 0.94/0.92%); irc_cluster_1250 SIGNOFF OPEN on the ir tool item alone (3.50/4.33% in the sign-off model; own check 1.40/1.46%); 706.4 mW; release 1.1 DEF files rebuilt identical to run 8
ci_2,all,2026-12-22,ci,,,,,,,,,CI with the 1.25 GHz grade from a clean clone of a2ead3d with an empty HOME: 29 of 29 steps PASS in 1351 s (22 min 31 s) with the hand-off checks running beside it; grade layout 333 s beside the released layout
formal_2,irc_cluster_1250_eco2,2026-12-22,formal,,,,,,,,,CYCLES rule for both revisions side by side: revision 2 on the ECO RTL shared with irc_cluster_1250 and revision 3 on the fix level; one more per busy cycle below all ones and 0xFFFFFFFF kept while busy proved by k-induction from an arbitrary count with clear; hold; reset and the read of 0x18; ID read response proved per revision by PDR; the wrapping counter (full_busy); one stopping at 0xFFFFFFFE (count_busy) and one not cleared from all ones (clear_start) fail at step 1; 18 of 18 fault runs end with a counterexample; CHECK formal_cycles PASS 42 42 in 35 s from an empty build folder
saturation_1,irc_cluster_1250_eco2,2026-12-22,sim,,,,,,,,,directed CYCLES saturation run from presets of the counter register: patched RTL and the fix final netlist PASS with 100 reads checked against the model (1 s and 5 s); one read in the saturating cycle among 48 presets; revision 2 grade netlists wrap as the revision 2 model predicts; 11 of 11 mutants caught; every point of the counter block reached; fix synthesized netlist not run (no file)
spares_1,irc_cluster_1250,2026-12-22,final,22.6,0.0,6.8,,0,175627,73.6,63716,spare cells in the grade's top band: 117 groups of 14 LVT cells on a 20 um grid (90 on the grid and 27 moved off the store macros into their channels and strips) or 1638 cells and 2.66% of release 1.2's top; largest distance from a top register 14.2 um where the first version's 90 groups left 1328 registers beyond 15 um (farthest 70.8 um); spare flops free on clk and ring_clk and stitched into the top chains; slack from the flow report after route; CYCLES class +88.0 ps; released DEF files unchanged
eco2_1,irc_cluster_1250_eco2,2026-12-22,final,16.8,0.0,,,0,175627,73.6,63716,revision 3 as a metal-only fix on the base of spares_1: 21 spares of 8 groups wired on M2 to M4 with every other net held as fixed shapes; 64 nets changed and 1203 um of new wire; no cell added removed moved or resized; CYCLES class +16.8 ps at SS after four mappings that missed by 434.7 to 16.5 ps; fix netlist equivalent to the patched RTL; saturation run PASS on the RTL and both netlists; sign-off run 10 not run yet
signoff_10,all,2026-12-23,signoff,25.7/30.5/30.5,0.0,4.0/7.4/7.4,0,0,28990/175627/175627,63.0/73.6/73.6,69225/63716/63716,release 1.3 from a clean clone of b5288e3 with an empty build folder: irc_tile_1250 SIGNOFF PASS; spare base irc_cluster_1250 and fix irc_cluster_1250_eco2 SIGNOFF OPEN on the ir tool item alone (3.50/4.33% in the sign-off model; own check 1.50/1.57%); 706.9 mW; fix goals 0 added 0 removed 0 moved 0 resized 64 nets rerouted; frozen 17 of 17; checks-grade 21 of 21 and checks-grade-eco2 20 of 20 PASS; hand-off delivered but its check FAIL on 3 of 24 comparisons (shift views of the fix off the level by up to 26.67 ps on rst_n setup); fault cases not run
ci_3,all,2026-12-23,ci,,,,,,,,,CI with the fix level from a clean clone of 109d027 with an empty HOME: 35 of 35 steps PASS in 1491 s (24 min 51 s) with the target checks of sign-off run 10 and the start of its hand-off beside it; longest step the fix level's function checks (757 s)
views_3,irc_cluster_1250_eco2,2026-12-23,handoff,,,,,,,,,rst_n arcs of the fix's shift views traced: view and level give the same ends and figures (775 rise and 773 fall ends at SS); the largest check value is tile 3's rst_n pin (248.09 ps fall; capture 232.42 ps at the tile clock pin) whose slack under the -ignore_clock_latency bound is large so the check's five least-slack ends missed it and compared results_done (221.42 ps); check fixed to rank bound ends by check value too; handoff-check 24 of 24 comparisons and 24 of 24 budgets with every rst_n row 0.00 ps apart; new fault case caught; layouts and views unchanged
clock_1,irc_cluster_1250,2026-12-23,checks,,,,,,,,,skew across the spare base traced: earliest sink u_update.g_adder[1].u_add.c3_total[13] at 441.8 ps and latest u_tile0/u_resid0.addend[5] at 534.7 ps (run 9: g_adder[0] sum[0] 482.4 and top x_write_data[204] 555.7); no spare flop at either end (113 on clk at 470.4 to 515.7 ps); the top's tap delay line took one buffer instead of three so the top's mean came 24 ps ahead of the tiles' (run 9 2.8 behind); functional skew 92.9 ps now reported beside the skew over every sink
shift_3,irc_cluster_1250,2026-12-23,checks,96.5,0.0,,,,,,,flat shift slack traced: rst_n through the reset bypass to tile 3's reset register; nine buffers along the top band take 450.3 of its 680.2 ps (run 9: six buffers 308.4 ps and the worst end a top register at +146.2 ps); not a scan path and not caused by the spare stitching; meets its 800 ps bound so no change
handoff_3,all,2026-12-23,handoff,,,,,,,,,release 1.3.1 from a clean clone of 20e9329 with an empty build folder: make 839 s; every level's DEF identical to sign-off run 10; make handoff handoff-check handoff-check-fault 2044 s with 24 of 24 comparisons and 24 of 24 budgets and 5 fault cases caught; checks-grade 21 of 21 and checks-grade-eco2 20 of 20 PASS with the figures of run 10; ir run again alone at all four cluster levels (3.50/4.33% at 1.25 GHz and 3.33/4.12% at 1.15 GHz; rows stay) after a whole irc_tile run (SIGNOFF PASS in 1335 s); a first eco1 try without the tile run passed at 1.07/1.17% with no tile current and is not used; no whole sign-off since no layout changed
ci_4,all,2026-12-23,ci,,,,,,,,,CI of release 1.3.1 from a clean clone of 452ffef with an empty HOME: 35 of 35 steps PASS in 1602 s of wall time (26 min 42 s with the package step); longest step the fix level's function checks (704 s)
reset_1,irc_cluster_eco1,2026-12-23,bench,,,,,,,,,reset handshake mend: three bench runs from the interface specification (pulse_write 251 points, reset_edge 10 points, pulse_read 192 points) fail on the RTL before the mend with 53, 35 and 10 errors (the response_stable assertion, added for the purpose, fires 10 times) and pass with it; every earlier run passes in four-state and Verilator
eco_2,irc_cluster_eco1,2026-12-23,final,0.0,0.0,,,0,175505,73.6,62771,ECO on the release 1.0.1 routed cluster with the release 1.1 and reset handshake patches: 297 changed endpoints; 5 registers and 584 gates and scan-path buffers removed; 813 gates and 36 registers copied; 3 output ports patched; 1000 cells added with repair and 1396 nets rerouted; router DRC 0; flow report setup and hold met; first try -1441 ps on ring_out_valid from the reset bypass with test_mode held at 1, cleared by false-pathing the three reset to port pairs in the flow; equivalence PASS; target checks without top drop PASS (flat func +13.7/+6.1 ps; shift +137.7/+6.1 ps)
spares_2,irc_cluster_1250,2026-12-23,final,0.0,0.0,,,0,175505,73.7,64249,spare base rebuilt from the mended sources (13 min 41 s with the fix); equivalence PASS; flow report setup and hold met
eco2_2,irc_cluster_1250_eco2,2026-12-23,final,0.0,0.0,,,0,175505,73.7,64249,metal-only fix on the rebuilt base: 19 spares of 8 groups and 62 nets wired again; the ID select is now an AND2 of an AND3 and the count enable reaches only the carry chain's entry, so the mapping rules were widened and the unloaded second enable gate left out; equivalence PASS
signoff_11,all,2026-12-24,signoff,22.5/11.9,0.0,6.8/7.4,0,0,175627/175627,73.6/73.7,62771/64249,release 1.4 on the build of this machine (make from an empty build folder in 24 min 28 s): irc_tile and irc_tile_1250 SIGNOFF PASS; irc_cluster_eco1 SIGNOFF OPEN on the ir tool item alone (3.33/4.12%; own check 1.21/1.36%) 672.2 mW goals 6 of 6 frozen 9 of 9; irc_cluster_1250_eco2 SIGNOFF FAIL on clocks (port register skew 44.1 ps against 40 ps; now pending) with ir open (3.50/4.33%; own check 1.46/1.37%) 707.3 mW goals 7 of 7 frozen 13 of 13 after two stopped starts (reset_edge offset 830 ps outside the 800 ps period; V4 to M6 changed at one via stack of the counter's enable); checks-eco all pass; checks-grade-eco2 all but flat func SS -2.8 ps (pending)
handoff_4,all,2026-12-24,handoff,,,,,,,,,hand-off of release 1.4: views delivered; view check failed 6 of 24 comparisons and budgets in the cluster shift views on ring_rst_n (ends ranked over all capture clocks missed ack/D at -170.80 ps; combinational reset to port arcs unread); check fixed; 20 comparisons and budgets run again all pass (largest 1.25 ps); grade cluster TT and FF, delivered SDC check and fault cases not run again
clock_2,irc_cluster_1250,2026-12-24,cts,,,,,,,,,grade base clock traced (make clock-arrivals-LEVEL): the update adders' 1218 gated registers clocked about 44 ps before the other top registers and the tap's delay line stopped at one buffer (gain read at the tap's input); grade flow given a delay line at the clock gate (two BUFx4; nets held as clock nets after a first run whose repair buffered the gate's clock as a signal and missed setup by 73.5 ps) and the tap's line stepped at the registers (two BUFx12f); port registers within 10.7 ps of the mean (was -46.9 ps) on the flow's extracted SS parasitics
spares_3,irc_cluster_1250,2026-12-24,final,17.7,0.0,7.6,,0,,,,spare base rebuilt with the grade's clock balance (5 min 12 s at 8 threads); flow report setup +17.7 ps hold +7.6 ps; equivalence PASS (12 s); released irc_cluster rebuilt by the same scripts with its DEF unchanged (c2360035)
eco2_3,irc_cluster_1250_eco2,2026-12-24,final,,,,,0,,,,metal-only fix on the base of spares_3: 18 spares of 7 groups and 60 nets wired again; eight count taps on Q in two NAND4s (five QN nets above M4); no changed net above M4 so V4 and above frozen again (signoff --only frozen 17 of 17); equivalence PASS (14 s); flat timing func SS +17.7 ps (was -2.8 ps) FF hold +6.1 ps shift SS +100.8 ps; reset to port delays 433.2 / 478.0 / 664.7 ps
handoff_5,all,2026-12-24,handoff,,,,,,,,,hand-off of release 1.4.1 (make handoff-check then make handoff-check-fault): 24 of 24 view comparisons PASS (largest 1.18 ps at irc_cluster SS) and 24 of 24 budgets PASS (least +4.46 ps at irc_tile_1250 SS; grade cluster +29.31 / +16.88 / +9.06 ps at SS / TT / FF); delivered SDC check PASS at every level mode and corner (largest 0.0000 ps); every fault case fails as it must; 69 min 43 s and 56 min 57 s
ci_5,all,2026-12-24,ci,,,,,,,,,CI of release 1.4.1 from a clean clone of eb70a26 with an empty HOME on this machine: 35 of 35 steps PASS in 3111 s of wall time (51 min 51 s); longest steps the ECO level's and fix level's function checks (1158 and 1138 s); it ran beside a whole sign-off run, which the system stopped for want of memory
signoff_12,irc_cluster_1250_eco2,2026-12-24,signoff,26.5,0.0,7.4,0,0,175627,73.7,52308,release 1.4.1: whole run of the fix level on the clock-balanced base SIGNOFF OPEN on the ir tool item alone (3.50/4.33%; own check 1.41/1.38%) in 127 min 48 s; port register clock 11.5 ps from the mean (44.1 ps in run 11); 707.3 mW; coverage 99.93/99.83%; mutants 29/30 and 18/20; frozen 17 of 17; goals 7 of 7 (60 nets); checks-grade-eco2 20 of 20 PASS (flat func SS +17.7 ps; skew across 58.5 ps); two earlier starts stopped (stale pending row; out of memory beside CI)
reset_2,irc_cluster_eco1,2026-12-24,bench,,,,,,,,,ring reset mend: the reset_edge run gains 128 ring reset pulses (600 ps to 12 ns) over OP writes of one- and two-beat LOADs; before the mend it fails at both clocks (26 of 128 loads taken twice; 61 errors at the bench's limit) and with it all twelve runs pass (31.4 s at 869.5 ps and 32.5 s at 800 ps); make formal-cycles 50 of 50 right and make formal-handshake 8 of 8 right (two free clocks with late-settling synchronizers; fault runs on the acknowledge before the mend and on an acknowledge not raised by the handshake reset fail at steps 17 and 24)
eco_3,irc_cluster_eco1,2026-12-24,final,13.7,0.0,6.4,,0,175505,73.6,62815,ECO on the release 1.0.1 routed cluster with the release 1.1 and both reset handshake patches: 301 changed endpoints; 6 registers and 585 gates removed; 825 gates and 38 registers copied; first try -113.4 ps on res_valid (gate seeded between far loads) then port_buffers failed on pnl_ready and ring_out_valid (the patch removes the released port buffers); gates seeded at their ports and a new buffer at each gated port; 1046 cells added with repair; flow report setup +13.7 ps hold +6.4 ps; router DRC 0; equivalence PASS (14 s)
spares_4,irc_cluster_1250,2026-12-24,final,2.6,0.0,6.0,,0,175505,73.6,63279,spare base rebuilt from the mended sources (5 min at 8 threads) in three tries: bit 14's QN net above M4 (count QN nets now on M2 to M4), the fix -27.9 ps on the detect into the carry chain (base repair now keeps 160 ps in hand on busy into the count registers), a V4 via of the busy net changed by the fix (busy tree and the response gates' inputs now on M2 to M4 too, 210 nets); flow report setup +2.6 ps hold +6.0 ps; equivalence PASS (14 s); released irc_cluster rebuilt by the changed scripts with its DEF unchanged (c2360035)
eco2_4,irc_cluster_1250_eco2,2026-12-24,final,21.6,0.0,6.1,,0,175505,73.6,63279,metal-only fix on the base of spares_4: 22 spares of 9 groups and 66 nets wired again (the enable reaches the carry entry and three other counter pins, so a second AO21 and a ninth group's tie net); trial sign-off frozen 17 of 17, electrical 13 of 13, slack 42 of 42 (+21.6 / +6.1 ps), clocks 16 of 16; equivalence PASS (13 s); reset to port delays 434.5 / 486.5 / 721.5 ps
signoff_13,irc_cluster_eco1/irc_cluster_1250_eco2,2026-12-24,signoff,22.5/21.6,0.0,6.1/6.1,0,0,175627/175627,73.6/73.6,62815/63279,release 1.5 (ring reset fix): whole runs of the ECO level (101 min 54 s) and the fix level (102 min 18 s) at -j 6 one after the other; both SIGNOFF OPEN on the ir tool item alone (3.33/4.12% and 3.50/4.33%; own checks 1.21/1.36% and 1.40/1.44%); 672.2 and 707.0 mW; coverage 99.93/99.83%; mutants 29/30 and 19/20 at both (the handshake reset bypass mutant now caught); port register clock 38.4 and 26.0 ps from the mean; goals 6 of 6 (1046 added, 591 removed, 2302 nets) and 7 of 7 (66 nets); checks-eco and checks-grade-eco2 all PASS (grade flat func SS +2.0 ps); a first ECO-level start on the layout without port buffers stopped after electrical failed port_buffers
handoff_6,all,2026-12-24,handoff,,,,,,,,,hand-off of release 1.5 (make handoff handoff-check 73 min then make handoff-check-fault 47 min, beside the whole runs): 24 of 24 view comparisons PASS (largest 1.10 ps at irc_cluster SS) and 24 of 24 budgets PASS (least +4.46 ps at irc_tile_1250 SS; ECO level +13.67 / +24.16 / +31.39 ps and grade cluster +14.11 / +20.05 / +30.21 ps at FF / TT / SS); delivered SDC check PASS; all five fault cases fail as they must

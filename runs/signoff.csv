name,figure,value
irc_cluster,bench_cycles,4777
irc_cluster,bench_fp32_products_per_cycle,32
irc_cluster,bench_fp64_fmas_per_cycle,2.794
irc_cluster,bench_fp64_sustained_fmas_per_cycle,3.895
irc_cluster,bench_load_b_beats_per_cycle,1
irc_cluster,bench_load_b_copy_beats_per_cycle,0.503
irc_cluster,bench_load_x_beats_per_cycle,1
irc_cluster,bench_update_beats_per_cycle,0.503
irc_cluster,cell_area_um2,7135.79
irc_cluster,core_area_um2,175505
irc_cluster,die_area_um2,175627
irc_cluster,excepted_endpoints,2061
irc_cluster,exceptions,12
irc_cluster,hold_slack_ns,0.008157
irc_cluster,max_delays_ns,0.8695
irc_cluster,period_ns,0.8695
irc_cluster,power_mw,672.371
irc_cluster,setup_slack_ns,0.022493
irc_cluster,synth_cells,35414
irc_cluster,timed_endpoints,50109
irc_cluster,wire_length_um,671458
irc_cluster_1250,bench_cycles,11772
irc_cluster_1250,bench_fp32_products_per_cycle,32
irc_cluster_1250,bench_fp32_products_per_cycle_from_cycles,32
irc_cluster_1250,bench_fp64_fmas_per_cycle,2.794
irc_cluster_1250,bench_fp64_sustained_fmas_per_cycle,3.895
irc_cluster_1250,bench_load_b_beats_per_cycle,1
irc_cluster_1250,bench_load_b_copy_beats_per_cycle,0.503
irc_cluster_1250,bench_load_x_beats_per_cycle,1
irc_cluster_1250,bench_update_beats_per_cycle,0.503
irc_cluster_1250,cell_area_um2,7321.86
irc_cluster_1250,core_area_um2,175505
irc_cluster_1250,die_area_um2,175627
irc_cluster_1250,excepted_endpoints,2221
irc_cluster_1250,exceptions,12
irc_cluster_1250,hold_slack_ns,0.00742
irc_cluster_1250,max_delays_ns,0.8
irc_cluster_1250,period_ns,0.8
irc_cluster_1250,power_mw,706.91
irc_cluster_1250,setup_slack_ns,0.030478
irc_cluster_1250,synth_cells,35749
irc_cluster_1250,timed_endpoints,50625
irc_cluster_1250,wire_length_um,681744
irc_cluster_1250_eco2,bench_cycles,11772
irc_cluster_1250_eco2,bench_fp32_products_per_cycle,32
irc_cluster_1250_eco2,bench_fp32_products_per_cycle_from_cycles,32
irc_cluster_1250_eco2,bench_fp64_fmas_per_cycle,2.794
irc_cluster_1250_eco2,bench_fp64_sustained_fmas_per_cycle,3.895
irc_cluster_1250_eco2,bench_load_b_beats_per_cycle,1
irc_cluster_1250_eco2,bench_load_b_copy_beats_per_cycle,0.503
irc_cluster_1250_eco2,bench_load_x_beats_per_cycle,1
irc_cluster_1250_eco2,bench_update_beats_per_cycle,0.503
irc_cluster_1250_eco2,cell_area_um2,7266.18
irc_cluster_1250_eco2,core_area_um2,175505
irc_cluster_1250_eco2,die_area_um2,175627
irc_cluster_1250_eco2,excepted_endpoints,2237
irc_cluster_1250_eco2,exceptions,14
irc_cluster_1250_eco2,hold_slack_ns,0.006148
irc_cluster_1250_eco2,max_delays_ns,0.8
irc_cluster_1250_eco2,period_ns,0.8
irc_cluster_1250_eco2,power_mw,707.022
irc_cluster_1250_eco2,setup_slack_ns,0.021638
irc_cluster_1250_eco2,synth_cells,36381
irc_cluster_1250_eco2,timed_endpoints,50616
irc_cluster_1250_eco2,wire_length_um,675156
irc_cluster_eco1,bench_cycles,11661
irc_cluster_eco1,bench_fp32_products_per_cycle,32
irc_cluster_eco1,bench_fp32_products_per_cycle_from_cycles,32
irc_cluster_eco1,bench_fp64_fmas_per_cycle,2.794
irc_cluster_eco1,bench_fp64_sustained_fmas_per_cycle,3.895
irc_cluster_eco1,bench_load_b_beats_per_cycle,1
irc_cluster_eco1,bench_load_b_copy_beats_per_cycle,0.503
irc_cluster_eco1,bench_load_x_beats_per_cycle,1
irc_cluster_eco1,bench_update_beats_per_cycle,0.502
irc_cluster_eco1,cell_area_um2,7184.89
irc_cluster_eco1,core_area_um2,175505
irc_cluster_eco1,die_area_um2,175627
irc_cluster_eco1,excepted_endpoints,2241
irc_cluster_eco1,exceptions,14
irc_cluster_eco1,hold_slack_ns,0.006079
irc_cluster_eco1,max_delays_ns,0.8695
irc_cluster_eco1,period_ns,0.8695
irc_cluster_eco1,power_mw,672.201
irc_cluster_eco1,setup_slack_ns,0.022493
irc_cluster_eco1,synth_cells,36520
irc_cluster_eco1,timed_endpoints,50267
irc_cluster_eco1,wire_length_um,681294
irc_tile,bench_cycles,4777
irc_tile,bench_fp32_products_per_cycle,32
irc_tile,bench_fp64_fmas_per_cycle,2.794
irc_tile,bench_fp64_sustained_fmas_per_cycle,3.895
irc_tile,bench_load_b_beats_per_cycle,1
irc_tile,bench_load_b_copy_beats_per_cycle,0.503
irc_tile,bench_load_x_beats_per_cycle,1
irc_tile,bench_update_beats_per_cycle,0.503
irc_tile,cell_area_um2,10705.9
irc_tile,core_area_um2,28740.2
irc_tile,die_area_um2,28990.2
irc_tile,excepted_endpoints,0
irc_tile,exceptions,1
irc_tile,hold_slack_ns,0.00406
irc_tile,period_ns,0.8695
irc_tile,power_mw,152.263
irc_tile,setup_slack_ns,0.020741
irc_tile,synth_cells,57533
irc_tile,timed_endpoints,72448
irc_tile,wire_length_um,513107
irc_tile_1250,bench_cycles,4828
irc_tile_1250,bench_fp32_products_per_cycle,32
irc_tile_1250,bench_fp64_fmas_per_cycle,2.794
irc_tile_1250,bench_fp64_sustained_fmas_per_cycle,3.895
irc_tile_1250,bench_load_b_beats_per_cycle,1
irc_tile_1250,bench_load_b_copy_beats_per_cycle,0.503
irc_tile_1250,bench_load_x_beats_per_cycle,1
irc_tile_1250,bench_update_beats_per_cycle,0.502
irc_tile_1250,cell_area_um2,10773
irc_tile_1250,core_area_um2,28740.2
irc_tile_1250,die_area_um2,28990.2
irc_tile_1250,excepted_endpoints,0
irc_tile_1250,exceptions,1
irc_tile_1250,hold_slack_ns,0.003968
irc_tile_1250,period_ns,0.8
irc_tile_1250,power_mw,160.048
irc_tile_1250,setup_slack_ns,0.025739
irc_tile_1250,synth_cells,57996
irc_tile_1250,timed_endpoints,72448
irc_tile_1250,wire_length_um,530223

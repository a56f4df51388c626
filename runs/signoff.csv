name,figure,value
dem_tile,bench_latency_cycles,4
dem_tile,bench_samples_per_cycle,1
dem_tile,cell_area_um2,3530.75
dem_tile,core_area_um2,9069.93
dem_tile,die_area_um2,9069.93
dem_tile,excepted_endpoints,0
dem_tile,exceptions,1
dem_tile,hold_slack_ns,0.005325
dem_tile,period_ns,1.176
dem_tile,power_mw,14.1089
dem_tile,setup_slack_ns,0.048079
dem_tile,synth_cells,22778
dem_tile,timed_endpoints,10974
dem_tile,wire_length_um,215796
dem_tile_g1000,bench_latency_cycles,4
dem_tile_g1000,bench_samples_per_cycle,1
dem_tile_g1000,cell_area_um2,3443.46
dem_tile_g1000,core_area_um2,9069.93
dem_tile_g1000,die_area_um2,9069.93
dem_tile_g1000,excepted_endpoints,0
dem_tile_g1000,exceptions,1
dem_tile_g1000,hold_slack_ns,0.004214
dem_tile_g1000,period_ns,1
dem_tile_g1000,power_mw,16.2211
dem_tile_g1000,setup_slack_ns,0.037209
dem_tile_g1000,synth_cells,22257
dem_tile_g1000,timed_endpoints,10974
dem_tile_g1000,wire_length_um,210993
dem_tile_lp,bench_latency_cycles,4
dem_tile_lp,bench_samples_per_cycle,1
dem_tile_lp,cell_area_um2,3476.99
dem_tile_lp,core_area_um2,9069.93
dem_tile_lp,die_area_um2,9069.93
dem_tile_lp,excepted_endpoints,0
dem_tile_lp,exceptions,1
dem_tile_lp,hold_slack_ns,0.005614
dem_tile_lp,period_ns,1.176
dem_tile_lp,power_mw,11.8826
dem_tile_lp,setup_slack_ns,0.047069
dem_tile_lp,synth_cells,22718
dem_tile_lp,timed_endpoints,10974
dem_tile_lp,wire_length_um,183125
dem_top,bench_latency_cycles,6
dem_top,bench_samples_per_cycle,8
dem_top,bench_workload_from_ns,4348
dem_top,bench_workload_to_ns,6700
dem_top,cell_area_um2,1387.21
dem_top,core_area_um2,87867.5
dem_top,die_area_um2,87867.5
dem_top,excepted_endpoints,10636
dem_top,exceptions,17
dem_top,hold_slack_ns,0.011449
dem_top,max_delays_ns,11.176
dem_top,period_ns,1.176
dem_top,power_mw,115.399
dem_top,setup_slack_ns,0.156548
dem_top,synth_cells,7368
dem_top,timed_endpoints,13457
dem_top,wire_length_um,150528
dem_top_g1000,bench_latency_cycles,6
dem_top_g1000,bench_samples_per_cycle,8
dem_top_g1000,bench_workload_from_ns,4268
dem_top_g1000,bench_workload_to_ns,6268
dem_top_g1000,cell_area_um2,1440.17
dem_top_g1000,core_area_um2,87867.5
dem_top_g1000,die_area_um2,87867.5
dem_top_g1000,excepted_endpoints,10636
dem_top_g1000,exceptions,17
dem_top_g1000,hold_slack_ns,0.013686
dem_top_g1000,max_delays_ns,11
dem_top_g1000,period_ns,1
dem_top_g1000,power_mw,132.803
dem_top_g1000,setup_slack_ns,0.058024
dem_top_g1000,synth_cells,7342
dem_top_g1000,timed_endpoints,13457
dem_top_g1000,wire_length_um,150979
dem_top_g1000_mute,bench_latency_cycles,6
dem_top_g1000_mute,bench_mute_latency_max_ns,63.2
dem_top_g1000_mute,bench_mute_latency_min_ns,13.2
dem_top_g1000_mute,bench_samples_per_cycle,8
dem_top_g1000_mute,bench_workload_from_ns,4268
dem_top_g1000_mute,bench_workload_to_ns,6268
dem_top_g1000_mute,cell_area_um2,1482.01
dem_top_g1000_mute,core_area_um2,87867.5
dem_top_g1000_mute,die_area_um2,87867.5
dem_top_g1000_mute,excepted_endpoints,10864
dem_top_g1000_mute,exceptions,17
dem_top_g1000_mute,hold_slack_ns,0.0053
dem_top_g1000_mute,max_delays_ns,11
dem_top_g1000_mute,period_ns,1
dem_top_g1000_mute,power_mw,132.874
dem_top_g1000_mute,setup_slack_ns,0.018747
dem_top_g1000_mute,synth_cells,7378
dem_top_g1000_mute,timed_endpoints,13671
dem_top_g1000_mute,wire_length_um,156026
dem_top_lp,bench_latency_cycles,6
dem_top_lp,bench_mute_latency_max_ns,63.784
dem_top_lp,bench_mute_latency_min_ns,13.592
dem_top_lp,bench_samples_per_cycle,8
dem_top_lp,bench_workload_from_ns,4348
dem_top_lp,bench_workload_to_ns,6700
dem_top_lp,cell_area_um2,1426.52
dem_top_lp,core_area_um2,87867.5
dem_top_lp,die_area_um2,87867.5
dem_top_lp,excepted_endpoints,10864
dem_top_lp,exceptions,17
dem_top_lp,hold_slack_ns,0.006002
dem_top_lp,max_delays_ns,11.176
dem_top_lp,period_ns,1.176
dem_top_lp,power_mw,97.6588
dem_top_lp,setup_slack_ns,0.155202
dem_top_lp,synth_cells,7480
dem_top_lp,timed_endpoints,13671
dem_top_lp,wire_length_um,155608
dem_top_mute,bench_latency_cycles,6
dem_top_mute,bench_mute_latency_max_ns,63.784
dem_top_mute,bench_mute_latency_min_ns,13.592
dem_top_mute,bench_samples_per_cycle,8
dem_top_mute,bench_workload_from_ns,4348
dem_top_mute,bench_workload_to_ns,6700
dem_top_mute,cell_area_um2,1426.52
dem_top_mute,core_area_um2,87867.5
dem_top_mute,die_area_um2,87867.5
dem_top_mute,excepted_endpoints,10864
dem_top_mute,exceptions,17
dem_top_mute,hold_slack_ns,0.006002
dem_top_mute,max_delays_ns,11.176
dem_top_mute,period_ns,1.176
dem_top_mute,power_mw,115.472
dem_top_mute,setup_slack_ns,0.155202
dem_top_mute,synth_cells,7480
dem_top_mute,timed_endpoints,13671
dem_top_mute,wire_length_um,155608

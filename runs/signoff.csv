name,figure,value
dem_tile,bench_latency_cycles,4
dem_tile,bench_samples_per_cycle,1
dem_tile,cell_area_um2,3870.44
dem_tile,core_area_um2,9078.32
dem_tile,die_area_um2,9078.32
dem_tile,excepted_endpoints,0
dem_tile,exceptions,2
dem_tile,hold_slack_ns,0.013066
dem_tile,period_ns,1.176
dem_tile,power_mw,13.8548
dem_tile,setup_slack_ns,0.037596
dem_tile,synth_cells,24372
dem_tile,timed_endpoints,9418
dem_tile,wire_length_um,229640
dem_top,bench_latency_cycles,6
dem_top,bench_samples_per_cycle,8
dem_top,bench_workload_from_ns,4686
dem_top,bench_workload_to_ns,7038
dem_top,cell_area_um2,1832.62
dem_top,core_area_um2,87941
dem_top,die_area_um2,87941
dem_top,excepted_endpoints,12940
dem_top,exceptions,18
dem_top,hold_slack_ns,0.008077
dem_top,max_delays_ns,11.176
dem_top,period_ns,1.176
dem_top,power_mw,113.655
dem_top,setup_slack_ns,0.117247
dem_top,synth_cells,9028
dem_top,timed_endpoints,14032
dem_top,wire_length_um,169846

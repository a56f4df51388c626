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

# dem_tile routing on M2 to M6

set start cts
set ::clock_tree_built 1
source flow/dem_tile/setup.tcl

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.3
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}
global_connect
check_placement

report_stage routed
save_stage final

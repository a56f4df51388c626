# dem_tile timing ECO on the routed database

set start final
set ::clock_tree_built 1
source flow/dem_tile/setup.tcl
estimate_parasitics -global_routing

remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}
global_connect
check_placement

report_stage eco
save_stage eco

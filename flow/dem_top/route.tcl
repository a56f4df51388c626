# dem_top routing on M2 to M7

set start cts
set ::clock_tree_built 1
source flow/dem_top/setup.tcl
set_propagated_clock [all_clocks]

# Global route and repair on its wires. At 0.25 one gcell edge of the spine overflowed by a
# track; the spine is the only way across the die for the tiles' load and sample wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.1
file delete $build/congestion.rpt
global_route -congestion_report_file $build/congestion.rpt
check_congestion $build/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
check_congestion $build/congestion.rpt

estimate_parasitics -global_routing
report_stage global_route
check_clock_slew 60

# Decap fills the free sites of the spine and channels before detailed routing, and filler what
# is left
filler_placement {DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L}
global_connect
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement

report_stage routed
save_stage routed

# dem_tile routing on M2 to M6

set start cts
set ::clock_tree_built 1
source flow/dem_tile/setup.tcl

# Global route and repair on its wires. At the usual 0.3 some 65 gcell edges of the compare
# array overflowed the cut capacity, and at 0.15 one did; 0.1 leaves none.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.1
file delete $build/congestion.rpt
global_route -congestion_report_file $build/congestion.rpt
check_congestion $build/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_hold 3
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
check_congestion $build/congestion.rpt

# Detailed routing starts only where the global routes fit and setup is nearly met; the ECO
# stage takes the last few ps on extracted wires.
estimate_parasitics -global_routing
report_stage global_route
check_clock_slew 60
with_output_to_variable wns { report_worst_slack -max -digits 1 }
regexp {(-?[0-9.]+)\s*$} [string trim $wns] -> wns
if {$wns < -20} { error "routing: setup misses by $wns ps on global routes" }

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}
global_connect
check_placement

report_stage routed
save_stage routed

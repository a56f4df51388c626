# dem_tile timing ECO on the routed database

set start routed
set ::clock_tree_built 1
source flow/dem_tile/setup.tcl

# Timing on extracted wires, as sign-off reads it. The timer sees an extraction only
# through a SPEF, so each one is written and read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef
report_stage eco_start

# Repair on the extracted wires, with new and moved cells routed incrementally
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold 3
detailed_placement
check_placement
global_route -end_incremental
check_congestion $build/congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}
global_connect
check_placement

# Extraction drops the router's patches, so the database and DEF are written first
save_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
check_clock_slew 60
set stage_report final
source flow/dem_tile/stage_paths.tcl

# dem_tile clock tree

set start placed
source flow/dem_tile/setup.tcl

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, so the constraints are read again with it built
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
repair_timing -setup
# A small hold margin: the flow has read hold within 1 ps of sign-off, and flat timing at the top
# equal to the tile's own. Larger margins pad hundreds of scan hops that never fail.
repair_hold 3
detailed_placement
check_placement

check_constraints
estimate_parasitics -placement
report_clock_skew
check_clock_slew 60
report_stage cts
set stage_report cts
source flow/dem_tile/stage_paths.tcl
save_stage cts

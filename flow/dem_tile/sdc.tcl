# Constraints of one mode as the timer reads them on the final tile, with sourced files resolved
# and the port budgets on the built tree

set start final
set sdc_mode $::env(FLOW_MODE)
set ::clock_tree_built 1
source flow/dem_tile/setup.tcl
write_sdc $::env(VIEW_DIR)/dem_tile_$::env(FLOW_MODE).sdc

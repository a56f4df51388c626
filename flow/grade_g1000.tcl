# 1 GHz grade: constraint folders and grid settings

set grade_constraints(dem_tile) constraints/dem_tile_g1000
set grade_constraints(dem_top) constraints/dem_top_g1000

# Tile grid: one more M6 pair just above the notch, in flow/dem_tile/pdn.tcl
set tile_notch_m6_offset 39.5

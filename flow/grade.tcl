# 850 MHz release: constraint folders and grid settings

set grade_constraints(dem_tile) constraints/dem_tile
set grade_constraints(dem_top) constraints/dem_top

set tile_notch_m6_offset ""

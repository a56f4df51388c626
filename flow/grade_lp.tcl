# 850 MHz tile after power recovery: the released constraints and grid, with placement settings
# of its own

set grade_constraints(dem_tile) constraints/dem_tile
set grade_constraints(dem_top) constraints/dem_top

set tile_notch_m6_offset ""

# The pair compare array is left to the placer, which packs it closer than its anchor box and
# shortens the cost buses that switch on most cycles
set tile_place_density 0.80
set tile_free_groups {u_compare.*}

# Registers with 60 ps of setup slack at every pin after the clock tree take RVT flops
set tile_register_swap_margin 60

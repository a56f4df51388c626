# 850 MHz tile after power recovery: the released constraints and grid, with placement, clock tree
# and register settings of its own

set grade_constraints(dem_tile) constraints/dem_tile
set grade_constraints(dem_top) constraints/dem_top

set tile_notch_m6_offset ""

# The pair compare array is left to the placer, which packs it closer than its anchor box and
# shortens the cost buses that switch on most cycles. At 0.80 the compare array overflowed the
# global routes in some runs and detours pushed clock slews past 60 ps.
set tile_place_density 0.75
set tile_free_groups {u_compare.*}

# Tree levels above the leaves drive with BUFx12, which keeps the leaf buffers' input slews under
# the limit at the denser placement
set tile_clock_options {-tree_buf BUFx12_ASAP7_75t_L}

# Registers with 60 ps of setup slack at every pin after the clock tree take RVT flops
set tile_register_swap_margin 60

# Small layout pictures for the README, from the latest placed or routed DEF of each level

source flow/lib/kit.tcl
read_lef build/dem_tile/dem_tile.lef
read_def build/dem_top/placed.def

# supply mesh hidden, so that the tiles and the spine show
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    doc/images/dem_top_placed.png

# Layout picture of the top from a stage's DEF

source flow/lib/kit.tcl
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# The M8 and M9 mesh covers the whole die, so supply nets are hidden to let the cells show
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

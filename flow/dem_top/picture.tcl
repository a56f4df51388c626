# Layout picture of the top from a stage's DEF

source flow/lib/kit.tcl
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# The M8 and M9 mesh covers the whole die, so supply nets are hidden to let the cells show
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

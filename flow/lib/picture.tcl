# Layout picture from a stage's DEF, drawn offscreen

source flow/lib/kit.tcl
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width $::env(PICTURE_PNG)

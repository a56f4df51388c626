# Layout picture from a stage's DEF, drawn offscreen

source flow/lib/kit.tcl
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)

# dem_top timing view and parasitics of one corner, from the final top and the tiles' views of
# that corner. One corner is loaded per session, since with several the fast view takes the slow
# clock-to-output.

set build $::env(FLOW_BUILD)
source flow/lib/kit.tcl
source flow/lib/corners.tcl
set corner [lindex $corners 0]
set tag [string toupper $corner]
set name dem_top_$tag

read_lef $::env(TILE_LEF)
read_liberty -corner $corner $::env(TILE_VIEWS)/dem_tile_$tag.lib
read_db $build/final.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$name.spef
read_spef $::env(VIEW_DIR)/$name.spef

# Functional constraints as written for the hand-off, less their drivers. The model would count
# a port's driving cell into every arc from that port, the clock ports' included, and the chip
# drives the pins with cells of its own.
set channel [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set commands [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set view_sdc $::env(VIEW_WORK)/dem_top_view_$tag.sdc
set channel [open $view_sdc w]
puts $channel [join $commands \n]
close $channel
read_sdc $view_sdc

write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
report_checks -path_delay max -digits 1 -format end -group_path_count 3

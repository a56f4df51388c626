# dem_tile timing view and parasitics of one corner, from the final tile. One corner is
# loaded per session, since with several the fast view takes the slow clock-to-output.

set start final
set sdc_mode ""
set ::clock_tree_built 1
source flow/dem_tile/setup.tcl
set corner [lindex $corners 0]
set name dem_tile_[string toupper $corner]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$name.spef
read_spef $build/$name.spef
read_sdc $constraints/view.sdc
write_timing_model -library_name $name $build/$name.lib

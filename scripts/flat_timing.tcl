# Flat timing of the top with the netlist and parasitics of every tile, one mode and corner a session

set mode $::env(FLAT_MODE)
set timing_corner $::env(FLAT_CORNER)
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints/dem_top"}]
set tile_run build/signoff/dem_tile
set top_run build/signoff/dem_top

# libraries of this corner only
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(FLOW_CORNERS) [string tolower $timing_corner]
source flow/lib/corners.tcl

# both levels, linked flat
read_verilog $tile_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design dem_top

# parasitics: the top's own, then each tile's at its instance
read_spef $top_run/parasitics/$timing_corner.spef
foreach tile [get_cells -filter "ref_name == dem_tile" *] {
    read_spef -path [get_full_name $tile] $tile_run/parasitics/$timing_corner.spef
}

set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]

# results
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_tns
puts [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $timing_corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "FLAT TIMING FAIL $mode $timing_corner"
    exit 1
}
puts "FLAT TIMING PASS $mode $timing_corner"

# Flat timing of the top with the netlist and parasitics of every tile, one mode and corner a session

set mode $::env(FLAT_MODE)
set timing_corner $::env(FLAT_CORNER)
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints/dem_top"}]
set tile_run [expr {[info exists ::env(FLAT_TILE_RUN)] ? $::env(FLAT_TILE_RUN) : "build/signoff/dem_tile"}]
set top_run [expr {[info exists ::env(FLAT_TOP_RUN)] ? $::env(FLAT_TOP_RUN) : "build/signoff/dem_top"}]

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

# Register to register paths only. Port paths touch no tile and are judged by the top's sign-off;
# here the port budgets would count from a tile register, since the flat netlist gives the
# mean clock arrival over the tiles' registers too, and move by some 40 ps.
set from [all_registers -clock_pins]
set to [all_registers -data_pins]
foreach kind {max min} {
    with_output_to_variable text { report_checks -path_delay $kind -from $from -to $to -group_path_count 3 \
        -format full_clock_expanded -digits 3 }
    puts $text
    set found [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
    if {![llength $found]} {
        puts "FLAT TIMING FAIL $mode $timing_corner: no $kind path between registers was reported"
        exit 1
    }
    set slack($kind) [tcl::mathfunc::min {*}[lmap {match value} $found { set value }]]
}
report_tns
puts [format "flat %s %s setup %.1f ps hold %.1f ps" $mode $timing_corner $slack(max) $slack(min)]
if {$slack(max) < 0 || $slack(min) < 0} {
    puts "FLAT TIMING FAIL $mode $timing_corner"
    exit 1
}
puts "FLAT TIMING PASS $mode $timing_corner"

# dem_top, tiles off: APB and the sequencer run, the tile clocks are stopped

source [file join [file dirname [info script]] clocks.sdc]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Tile clock gates, found by walking back from each tile's sclk pin through the clock buffers
set tile_clock_pins [get_pins -quiet u_tile*/sclk]
if {[llength $tile_clock_pins] == 0} { error "tiles_off: no tile clock pin u_tile*/sclk" }
set tile_gates {}
foreach pin $tile_clock_pins {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} { error "tiles_off: [get_full_name $pin] has no single driver" }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} { lappend tile_gates $cell; break }
        if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            error "tiles_off: [get_full_name $pin] is driven by $master, not by a clock gate"
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}
set tile_gate_enables [get_pins -of_objects $tile_gates -filter "name == ENA"]
# The sequencer holds every tile clock gate off in this mode, so the tiles' clocks stop.
set_case_analysis 0 $tile_gate_enables

set scan_budget 400
source [file join [file dirname [info script]] ports.sdc]

# Abstract of the final tile for the top, and its functional constraints

set start final
set sdc_mode func
set ::clock_tree_built 1
source flow/dem_tile/setup.tcl
write_abstract_lef -bloat_occupied_layers $build/dem_tile.lef
write_sdc $build/dem_tile.sdc

# The tile blocks its whole bounding box on M1 to M6, notch included. The obstructions as
# written run 23 nm past the south and north edges on every layer, the most that any layer's
# shapes stick out, and would cover the outer ends of the M3 pins on the north edge. They are
# replaced by the box itself, and the make rule then adds the shapes that lie past the box, layer
# by layer and where they are, from the tile's GDS.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set box [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set channel [open $build/dem_tile.lef]
set text [read $channel]
close $channel
set blocked "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
    append blocked "    LAYER $layer ;\n      RECT $box ;\n"
}
append blocked "  END\nEND dem_tile"
if {![regsub {  OBS\n.*?\n  END\nEND dem_tile} $text $blocked text]} {
    error "abstract: no obstruction section in $build/dem_tile.lef"
}

# Supply pins are the M6 straps alone; the rail ends at the edges are left out of them
set kept {}
set supply 0
foreach line [split $text \n] {
    if {[regexp {^  PIN (VDD|VSS)$} $line]} { set supply 1 }
    if {[regexp {^  END (VDD|VSS)$} $line]} { set supply 0 }
    if {$supply && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        set keep_layer [expr {$layer eq "M6"}]
        if {!$keep_layer} continue
    }
    if {$supply && [regexp {^\s+RECT} $line] && !$keep_layer} continue
    lappend kept $line
}
set text [join $kept \n]
set channel [open $build/dem_tile.lef w]
puts -nonewline $channel $text
close $channel

# Abstract of the final top for chip integration: the die blocked but for the tiles' notches

set start final
source flow/dem_top/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lef $::env(VIEW_DIR)/dem_top.lef
write_abstract_lef -bloat_occupied_layers $lef

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Notch boxes: the southeast quarter of each tile, as it is placed
set die [$block getDieArea]
set notches {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "dem_tile"} continue
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set west [expr {$x + $width / 2}]
    set east [expr {$x + $width}]
    switch [$inst getOrient] {
        R0 { set south $y; set north [expr {$y + $height / 2}] }
        MX { set south [expr {$y + $height - $height / 2}]; set north [expr {$y + $height}] }
        default { error "abstract: [$inst getName] is placed [$inst getOrient], which has no notch rule" }
    }
    lappend notches [list [$inst getName] $west $south $east $north]
}
if {[llength $notches] != 8} {
    error "abstract: found [llength $notches] tiles, not 8"
}
set notches [lsort -dictionary -index 0 $notches]

# Top metal inside the notches. The floorplan keeps them free on M1 to M7, but a shape of the top
# found there all the same stays blocked on its layer and is listed, so that the abstract never
# opens drawn metal.
set open_layers {M1 M2 M3 M4 M5 M6 M7}
set kept [dict create]
set kept_count [dict create]

proc keep_shape {layer xl yl xh yh net} {
    global notches open_layers kept kept_count
    if {[lsearch -exact $open_layers $layer] < 0} return
    foreach notch $notches {
        lassign $notch tile west south east north
        set x0 [expr {max($xl, $west)}]
        set y0 [expr {max($yl, $south)}]
        set x1 [expr {min($xh, $east)}]
        set y1 [expr {min($yh, $north)}]
        if {$x0 < $x1 && $y0 < $y1} {
            dict lappend kept $layer [list $x0 $y0 $x1 $y1]
            dict incr kept_count [list $tile $layer $net]
        }
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            keep_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        keep_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] signal
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dem_tile"} continue
    set box [$inst getBBox]
    foreach notch $notches {
        lassign $notch tile west south east north
        if {[$box xMin] < $east && [$box xMax] > $west && [$box yMin] < $north && [$box yMax] > $south} {
            error "abstract: [$inst getName] lies in the notch of $tile"
        }
    }
}

# Blocked area: the die less the notches, in horizontal bands between the notch edges
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set edges [list [$die yMin] [$die yMax]]
foreach notch $notches {
    lappend edges [lindex $notch 2] [lindex $notch 4]
}
set edges [lsort -integer -unique $edges]
set blocked {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set gaps {}
    foreach notch $notches {
        lassign $notch tile west south east north
        if {$south <= $bottom && $north >= $top} {
            lappend gaps [list $west $east]
        }
    }
    set x [$die xMin]
    foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap west east
        if {$west > $x} {
            lappend blocked [list $x $bottom $west $top]
        }
        set x [expr {max($x, $east)}]
    }
    if {$x < [$die xMax]} {
        lappend blocked [list $x $bottom [$die xMax] $top]
    }
}

# Bands with the same x extent are joined
set joined {}
foreach box [lsort -integer -index 1 $blocked] {
    lassign $box x0 y0 x1 y1
    set found -1
    for {set k 0} {$k < [llength $joined]} {incr k} {
        lassign [lindex $joined $k] a0 b0 a1 b1
        if {$a0 == $x0 && $a1 == $x1 && $b1 == $y0} {
            set found $k
            break
        }
    }
    if {$found < 0} {
        lappend joined $box
    } else {
        lset joined $found 3 $y1
    }
}

proc rect_lines {boxes} {
    set lines ""
    foreach box $boxes {
        append lines "      RECT [join [lmap value $box { microns $value }]] ;\n"
    }
    return $lines
}

# Obstructions: M1 to M7 outside the notches and the top's own shapes inside them, M8 and M9 over
# the whole die. Implant layers are left out, as in the tile's abstract.
set obstruction "  OBS\n"
foreach layer $open_layers {
    append obstruction "    LAYER $layer ;\n[rect_lines $joined]"
    if {[dict exists $kept $layer]} {
        append obstruction [rect_lines [dict get $kept $layer]]
    }
}
foreach layer {M8 M9} {
    append obstruction "    LAYER $layer ;\n[rect_lines [list $die_box]]"
}
append obstruction "  END\nEND dem_top"

set channel [open $lef]
set text [read $channel]
close $channel
if {![regsub {  OBS\n.*?\n  END\nEND dem_top} $text $obstruction text]} {
    error "abstract: no obstruction section in $lef"
}

# Supply pins are the M9 straps, which lie under the bumps. The ends of the lower rails and
# straps at the die edge are left out of them.
set lines {}
set supply 0
set supply_shapes 0
foreach line [split $text \n] {
    if {[regexp {^  PIN (VDD|VDD_DEM|VSS)$} $line]} { set supply 1 }
    if {[regexp {^  END (VDD|VDD_DEM|VSS)$} $line]} { set supply 0 }
    if {$supply && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        set keep_layer [expr {$layer eq "M9"}]
        if {!$keep_layer} continue
    }
    if {$supply && [regexp {^\s+RECT} $line]} {
        if {!$keep_layer} continue
        incr supply_shapes
    }
    lappend lines $line
}
if {$supply_shapes == 0} {
    error "abstract: no M9 shape in the supply pins of $lef"
}
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel

# Summary for the log
puts "abstract: die [microns [$die xMax]] x [microns [$die yMax]] um, [llength $joined] blocked boxes a layer on M1 to M7, $supply_shapes M9 supply shapes"
foreach notch $notches {
    lassign $notch tile west south east north
    set inside {}
    dict for {key count} $kept_count {
        lassign $key owner layer net
        if {$owner eq $tile} {
            lappend inside "$layer $net $count"
        }
    }
    if {$inside eq {}} {
        set inside "open on M1 to M7"
    } else {
        set inside "top shapes kept: [join $inside {, }]"
    }
    puts "notch $tile: [microns $west] [microns $south] [microns $east] [microns $north], $inside"
}

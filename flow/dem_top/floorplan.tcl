# dem_top floorplan: two rows of tiles around the spine, bumps, pins, power grid and scan flops

source flow/dem_top/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tile size from its abstract
set tile_master [[ord::get_db] findMaster dem_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# Outline
# The outer bump rows stand edge_clearance inside the die, so the die spans three bump pitches
# and two clearances, and the spine is what the two tile rows leave of that.
set channel 10.0
set end_margin 10.0
set bump_pitch 50.0
set edge_clearance 10.0
set row_height 0.27
set site_width 0.054
set spine_height [expr {3 * $bump_pitch + 2 * $edge_clearance - 2 * $tile_height}]
set spine_height [expr {ceil($spine_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {2 * $end_margin + 4 * $tile_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {2 * $tile_height + $spine_height}]
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine_height}]

# Spine room for the top's cells, scan twins counted
set top_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set spine_needed [expr {$top_area / 0.5 / $die_width}]
if {$spine_height < $spine_needed} {
    error [format "spine of %.2f um is below the %.2f um that the top's cells need" $spine_height $spine_needed]
}

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Tiles
# Column c holds u_tile<c> in the south row and u_tile<c+4>, mirrored, in the north row.
set tile_pitch [expr {$tile_width + $channel}]
for {set c 0} {$c < 4} {incr c} {
    set tile_x($c) [expr {$end_margin + $c * $tile_pitch}]
    place_macro -macro_name u_tile$c -location [list $tile_x($c) 0] -orientation R0
    place_macro -macro_name u_tile[expr {$c + 4}] -location [list $tile_x($c) $spine_top] \
        -orientation MX
    [$block findInst u_tile$c] setPlacementStatus FIRM
    [$block findInst u_tile[expr {$c + 4}]] setPlacementStatus FIRM
}

# The placer moves each tile by a few nm to put its pins on the routing tracks, so the
# positions are read back
for {set c 0} {$c < 4} {incr c} {
    set tile_x($c) [expr {double([[[$block findInst u_tile$c] getBBox] xMin]) / $dbu}]
}
set spine_top [expr {double([[[$block findInst u_tile4] getBBox] yMin]) / $dbu}]
set spine_height [expr {$spine_top - $spine_bottom}]
set notch_x [expr {$tile_width / 2}]

# Notches: the DAC channel's clock buffer goes in each. The tiles block their whole box on M1 to
# M6, so the top blocks M7 over each notch as well, ahead of the grid, whose tile straps on M7
# then stop at the notch's edge. M8 and M9 carry the mesh across.
set notches {}
for {set c 0} {$c < 4} {incr c} {
    set west [expr {$tile_x($c) + $notch_x}]
    set east [expr {$tile_x($c) + $tile_width}]
    lappend notches [list $west 0 $east [expr {$tile_height / 2}]]
    lappend notches [list $west [expr {$spine_top + $tile_height / 2}] $east [expr {$spine_top + $tile_height}]]
}
foreach notch $notches {
    set box [lmap v $notch { expr {round($v * $dbu)} }]
    odb::dbBlockage_create $block {*}$box
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
    }
}

# Rows, taps and end caps
cut_rows -halo_width_x 0 -halo_width_y 0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Bump array
# The tile pitch does not match the bump pitch, so some columns miss the tiles. The x origin puts
# one of them at the middle of the channel between columns 1 and 2; a wide tile also leaves one
# in each end margin.
set pad_size 16.0
set bump_x0 [expr {$tile_x(2) - $channel / 2}]
while {$bump_x0 - $bump_pitch > $pad_size / 2} {
    set bump_x0 [expr {$bump_x0 - $bump_pitch}]
}
set bump_rows {}
for {set y $edge_clearance} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    lappend bump_rows $y
}
set bump_columns {}
for {set x $bump_x0} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    lappend bump_columns $x
}
if {[llength $bump_rows] != 4} {
    error "expected four bump rows, got {$bump_rows}"
}

# Bump assignment
# Per tile, VDD_DEM takes the east site of the spine-side row and the west site of the notch-band
# row, VSS the other two. VDD takes every column off the tiles.
lassign $bump_rows notch_south spine_south spine_north notch_north
foreach {row lower upper} [list \
        $notch_south 0 [expr {$tile_height / 2}] \
        $spine_south [expr {$tile_height / 2}] $tile_height \
        $spine_north $spine_top [expr {$spine_top + $tile_height / 2}] \
        $notch_north [expr {$spine_top + $tile_height / 2}] $die_height] {
    if {$row < $lower || $row > $upper} {
        error "bump row $row lies outside its band $lower to $upper"
    }
}
set bumps {}
set free_columns $bump_columns
for {set c 0} {$c < 4} {incr c} {
    set columns {}
    foreach x $bump_columns {
        if {$x > $tile_x($c) && $x < $tile_x($c) + $tile_width} {
            lappend columns $x
        }
    }
    if {[llength $columns] != 2} {
        error "tile column $c lies under bump columns {$columns}, not two"
    }
    lassign $columns west east
    if {$west > $tile_x($c) + $notch_x || $east < $tile_x($c) + $notch_x} {
        error "tile column $c: bump columns $west and $east are not on both sides of the notch edge"
    }
    foreach {spine_row notch_row} [list $spine_south $notch_south $spine_north $notch_north] {
        lappend bumps [list VDD_DEM $east $spine_row] [list VDD_DEM $west $notch_row]
        lappend bumps [list VSS $west $spine_row] [list VSS $east $notch_row]
    }
    set free_columns [lsearch -all -inline -not -exact -real $free_columns $west]
    set free_columns [lsearch -all -inline -not -exact -real $free_columns $east]
}
set middle_channel {}
foreach x $free_columns {
    if {$x > $tile_x(1) + $tile_width && $x < $tile_x(2)} {
        lappend middle_channel $x
    }
}
if {[llength $middle_channel] != 1} {
    error "expected one bump column in the channel between tile columns 1 and 2, got {$middle_channel}"
}
foreach x $free_columns {
    foreach y $bump_rows {
        lappend bumps [list VDD $x $y]
    }
}
set bump_file [open $build/bumps.csv w]
puts $bump_file "net,x,y"
foreach bump $bumps {
    puts $bump_file [join [list [lindex $bump 0] {*}[lmap v [lrange $bump 1 2] {format %.3f $v}]] ,]
}
close $bump_file

puts [format "outline: die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um, bump rows %s, columns %s" \
    $die_width $die_height $tile_width $tile_height $spine_height $bump_rows \
    [lmap x $bump_columns {format %.2f $x}]]

source flow/dem_top/scan_swap.tcl
source flow/dem_top/pins.tcl
source flow/dem_top/pdn.tcl

save_stage floorplan

# dem_tile floorplan

source flow/dem_tile/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline, frozen with the filter length: 288 rows by 2,160 sites, a 3:2 box whose L (three
# quarters) holds the final tile's 3,535 um2 of cells at 52%. The top's die, bump columns and
# power sources are laid out on these sizes.
set width 116.640
set height 77.760
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts [format "outline: box %.3f x %.3f um, L %.1f um2, notch from (%.3f, 0) to (%.3f, %.3f)" \
    $width $height [expr {0.75 * $width * $height}] $notch_x $width $notch_y]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# Notch: rows below its top end at its west edge. So does the first row above it, whose bottom
# rail would run along the keep-out's edge, where no strap can reach it; fed from the west end
# alone, its cells saw 1% of drop on VSS.
set notch [list [expr {round($notch_x * $dbu)}] 0 [expr {round($width * $dbu)}] [expr {round($notch_y * $dbu)}]]
lassign $notch notch_llx notch_lly notch_urx notch_ury
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y > $notch_ury} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set count [expr {($notch_llx - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
}

# Notch: no cells and no wires on the tile's layers. The wiring keep-out stops 45 nm short of the
# notch's top (rail half width and spacing), so that the rail of the first row above it stays whole.
odb::dbBlockage_create $block {*}$notch
set keepout [list $notch_llx $notch_lly $notch_urx [expr {$notch_ury - round(0.045 * $dbu)}]]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
set_routing_layers -signal M2-M6 -clock M2-M6

# Thin out the cells at the notch's inner corner. The gcell that holds the corner keeps only
# part of its horizontal tracks beside the keep-out, and with the rows full up to it one such
# edge overflowed in global routing. The end caps of the rows that stop at the notch stay
# outside the boxes, since a fixed cell may not sit under a blockage.
set row_height [expr {round(0.27 * $dbu)}]
set end_cap [expr {round(0.216 * $dbu)}]
set reach [expr {round(3.24 * $dbu)}]
foreach box [list \
        [list [expr {$notch_llx - $reach}] [expr {$notch_ury - 4 * $row_height}] [expr {$notch_llx - $end_cap}] [expr {$notch_ury + $row_height}]] \
        [list [expr {$notch_llx - $reach}] [expr {$notch_ury + $row_height}] [expr {$notch_llx + $reach}] [expr {$notch_ury + 5 * $row_height}]]] {
    set corner_blockage [odb::dbBlockage_create $block {*}$box]
    $corner_blockage setMaxDensity 30
}

# Taps and row ends; the kit's rule is 30 um to a tap at sign-off
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/dem_tile/pdn.tcl
source flow/dem_tile/pins.tcl
source flow/dem_tile/scan_swap.tcl

report_stage floorplan
save_stage floorplan

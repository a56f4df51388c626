# dem_tile floorplan

source flow/dem_tile/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area, with every flop counted as the scan twin that replaces it below
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Outline. The cells fill 52% of the L, which is three quarters of a 3:2 box. An even number
# of rows and of site pairs keeps the notch corner on the row and site grid.
set utilization 0.52
set row_height 0.27
set site_width 0.054
set box_area [expr {$area / ($utilization * 0.75)}]
set rows [expr {2 * int(ceil(sqrt($box_area / 1.5) / (2 * $row_height)))}]
set height [expr {$rows * $row_height}]
set sites [expr {2 * int(ceil(1.5 * $height / (2 * $site_width)))}]
set width [expr {$sites * $site_width}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts [format "outline: cell area %.1f um2, box %.3f x %.3f um, L %.1f um2, notch from (%.3f, 0)" \
    $area $width $height [expr {0.75 * $width * $height}] $notch_x]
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

# Taps and row ends; the kit's rule is 30 um to a tap at sign-off
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/dem_tile/pins.tcl
source flow/dem_tile/pdn.tcl
source flow/dem_tile/scan_swap.tcl

report_stage floorplan
save_stage floorplan

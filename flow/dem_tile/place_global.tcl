# dem_tile global placement by data flow

set start floorplan
source flow/dem_tile/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A grade's settings may change the density, add options and leave groups unanchored
if {![info exists tile_place_density]} {
    set tile_place_density 0.62
}
if {![info exists tile_place_options]} {
    set tile_place_options {}
}
if {![info exists tile_free_groups]} {
    set tile_free_groups {}
}

# A free placement gives the order of the registers within each group
global_placement -timing_driven -density $tile_place_density {*}$tile_place_options

source flow/dem_tile/anchors.tcl
foreach {pattern box} $anchored {
    if {$pattern in $tile_free_groups} continue
    anchor_group $block $dbu $pattern $box
}
global_placement -timing_driven -routability_driven -density $tile_place_density -skip_initial_place {*}$tile_place_options
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}

source flow/dem_tile/scan_stitch.tcl

# Legal rows for the checks that follow; repair and the final legalization come in the next stage
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints
estimate_parasitics -placement
report_stage place_global
save_stage place_global

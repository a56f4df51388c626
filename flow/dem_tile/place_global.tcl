# dem_tile global placement by data flow

set start floorplan
source flow/dem_tile/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A free placement gives the order of the registers within each group
global_placement -timing_driven -density 0.62

source flow/dem_tile/anchors.tcl
foreach {pattern box} $anchored {
    anchor_group $block $dbu $pattern $box
}
global_placement -timing_driven -routability_driven -density 0.62 -skip_initial_place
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

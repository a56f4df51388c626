# dem_tile repair and detailed placement

set start place_global
source flow/dem_tile/setup.tcl

# A buffer at every port that switches, so that the top sees one known cell at each pin
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

check_constraints
estimate_parasitics -placement
report_stage placed
set stage_report placed
source flow/dem_tile/stage_paths.tcl
save_stage placed

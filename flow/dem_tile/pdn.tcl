# Power grid of the L, with the tile's supply pins on the M6 straps. The notch's obstructions
# keep the straps out of it.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The rows between the notch's top (38.88 um) and the next M6 pair (43.71 um) are fed through M5
# alone. That is enough at 850 MHz, but at 1 GHz a clock leaf buffer there saw 0.43% of drop on
# VSS against the tile's 0.4%, so the 1 GHz grade adds one pair at 39.5 um.
if {$tile_notch_m6_offset ne ""} {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
        -offset $tile_notch_m6_offset -number_of_straps 1
}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

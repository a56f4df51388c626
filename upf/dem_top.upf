# dem_top power intent: the always-on top on VDD and the eight tiles on the switched VDD_DEM

set_design_top dem_top

# Supplies. VDD_DEM is switched by the board PMIC, so the chip has no power switch of its own.
create_supply_port VDD -direction in
create_supply_port VDD_DEM -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_DEM
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DEM -ports VDD_DEM
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_DEM -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_DEM -primary_power_net VDD_DEM -primary_ground_net VSS

# Power states, at the kit's slow, typical and fast supply
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_DEM -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst dem_states -supplies {VDD VDD_DEM VSS}
add_pst_state tiles_on -pst dem_states -state {ON ON GND}
add_pst_state tiles_off -pst dem_states -state {ON OFF GND}

# Isolation of PD_DEM's outputs. The library has no isolation cells, so the RTL clamps every tile
# output with an AND gate of dem_clamp in PD_TOP; these strategies name those gates. Each tile's
# DAC outputs close on its own clamp enable, and its scan outputs on the test-mode enable.
for {set c 0} {$c < 8} {incr c} {
    set_isolation iso_dac_ch$c -domain PD_DEM -elements [list u_tile$c/element_en u_tile$c/lsb] \
        -applies_to outputs -clamp_value 0 -isolation_signal dac_open\[$c\] -isolation_sense low \
        -location parent -isolation_power_net VDD -isolation_ground_net VSS
    set_isolation iso_scan_ch$c -domain PD_DEM -elements [list u_tile$c/scan_out] \
        -applies_to outputs -clamp_value 0 -isolation_signal scan_open -isolation_sense low \
        -location parent -isolation_power_net VDD -isolation_ground_net VSS
    use_interface_cell clamp_ch$c -domain PD_DEM -strategy [list iso_dac_ch$c iso_scan_ch$c] \
        -lib_cells AND2x2_ASAP7_75t_L
}

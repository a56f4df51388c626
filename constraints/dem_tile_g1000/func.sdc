# dem_tile, functional mode

create_clock -name sclk -period 1000 [get_ports sclk]
set tile_clock sclk

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# Scan pins are idle here, so they get the shift budget scaled to sclk (40%).
set scan_budget 400
source [file join [file dirname [info script]] ports.sdc]

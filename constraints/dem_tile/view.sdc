# dem_tile, functional constraints for the timing views of the top

create_clock -name sclk -period 1176 [get_ports sclk]
set tile_clock sclk
set tile_view 1

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

set scan_budget 470
source [file join [file dirname [info script]] ports.sdc]

# dem_top, functional mode

source [file join [file dirname [info script]] clocks.sdc]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# Scan pins are idle here and keep 40% of sclk.
set scan_budget 400
source [file join [file dirname [info script]] ports.sdc]

# dem_tile, scan shift mode

# In shift the top drives the tile's sclk port from tclk.
create_clock -name tclk -period 10000 [get_ports sclk]
set tile_clock tclk

# Scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# The top gives its scan pins 3000 ps outside and has up to 450 um of wire to the tile,
# so the tile sees 4000 ps outside and keeps 5965 ps for its first and last chain flop.
set scan_budget 4000
source [file join [file dirname [info script]] ports.sdc]

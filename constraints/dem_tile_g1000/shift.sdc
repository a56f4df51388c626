# dem_tile, scan shift mode

# In shift the top drives the tile's sclk port from tclk.
create_clock -name tclk -period 10000 [get_ports sclk]
set tile_clock tclk

# The top gives its scan pins 3000 ps outside and has up to 450 um of wire to the tile,
# so the tile sees 4000 ps outside and keeps 5965 ps for its first and last chain flop.
set scan_budget 4000
source [file join [file dirname [info script]] ports.sdc]

# scan_en is not held here, so that both the shift and the capture cycles are timed. The top
# drives it like a scan input through its own buffer tree, so it shares that budget.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]

# dem_tile, layout flow: functional timing with scan_en left free

create_clock -name sclk -period 1000 [get_ports sclk]
set tile_clock sclk

# Functional timing with scan_en left free, so that repair buffers it and fixes hold on the
# shift paths, which share this clock tree with tclk. test_mode is unread in the tile.

set scan_budget 400
source [file join [file dirname [info script]] ports.sdc]

# dem_tile, functional constraints for the timing views of the top

create_clock -name sclk -period 1000 [get_ports sclk]
set tile_clock sclk
set tile_view 1

# scan_en is left free, so that the views carry its setup and hold and the top times its own
# scan_en tree into the tiles in shift mode. In func the top holds the pin at 0.

set scan_budget 400
source [file join [file dirname [info script]] ports.sdc]

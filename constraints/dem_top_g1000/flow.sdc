# dem_top, layout flow: functional clocks with scan_en left free

source [file join [file dirname [info script]] clocks.sdc]

# scan_en stays free so that repair buffers it and fixes hold on the shift paths, which use the
# same trees behind dem_clock_mux as the functional clocks.

set scan_budget 400
source [file join [file dirname [info script]] ports.sdc]

# scan_en is timed on sclk here, so its paths into the pclk flops fall under the sclk to pclk
# crossing bound, which counts from the tree's mean arrival and leaves too little to cross the
# die. scan_en is held at 0 in the functional sign-off modes and its shift timing is judged on
# tclk in shift mode, so only its setup into pclk is released here.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]

# The tiles' views time scan_en too. On sclk its wire across the die to the far tiles cannot
# meet the tile's functional budget, and the path only carries data in shift, where sign-off
# times it on tclk, so its setup into the tiles is released here as well.
set_false_path -setup -from [get_ports scan_en] -through [get_pins u_tile*/scan_en]

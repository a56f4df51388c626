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

# The tile gates' test enables are the same case at 1 GHz. Their clock arrives ahead of the tree's
# mean, and the scan_en wire to the far gates, behind the hold delay that the shift paths may need
# at the port, can miss the scan budget on sclk. The pin only carries data in shift: the
# functional and tiles-off sign-off modes hold scan_en at 0, and shift mode times it on tclk, so
# releasing its setup on sclk here hides nothing that sign-off times.
# The gates are named u_tile_gateN.u_icg in the layout and u_tile_gateN/u_icg in the RTL that
# synthesis reads.
set tile_gate_enables [get_pins -quiet {u_tile_gate*.u_icg/SE}]
if {[llength $tile_gate_enables] == 0} {
    set tile_gate_enables [get_pins -quiet u_tile_gate*/u_icg/SE]
}
if {[llength $tile_gate_enables] != 8} {
    error "flow.sdc: found [llength $tile_gate_enables] tile gate test enables, not 8"
}
set_false_path -setup -from [get_ports scan_en] -to $tile_gate_enables

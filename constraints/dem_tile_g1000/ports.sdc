# Tile margins and port budgets for every mode, on the clock named in tile_clock

set_clock_uncertainty -setup 35 [get_clocks $tile_clock]
set_clock_uncertainty -hold 8 [get_clocks $tile_clock]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads. Timing views for the top are written without drivers, since a view
# would count its driver into every arc and the top drives the pins with its own cells.
set tile_outputs [get_ports {element_en[*] lsb[*] scan_out[*]}]
if {![info exists tile_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $tile_outputs

# The top's sample register sits near the die's west ports, up to about 450 um from the tile's
# west edge. Its clock-to-output (60 ps at SS) and a buffered wire of that length (about 250 ps)
# come to some 310 ps, or 360 ps with derates and skew. At 1 GHz we give the top 600 ps, which
# leaves the tile 1000 - 600 - 35 = 365 ps from the port to S0, itself next to the port.
set sample_inputs [get_ports {sample[*]}]

# The loader and the sequencer stand in the spine, across the tile's north edge, within 150 um,
# so about 250 ps outside reaches the pin. Inside, rst_n and coef_swap fan out to every flop of
# the tile and to the whole bank. At 1 GHz 500 ps outside would leave them 465 ps, so the top
# gets 400 ps (1.6 times its need) and the tile keeps 1000 - 400 - 35 = 565 ps.
set north_inputs [get_ports {rst_n coef_we coef_addr[*] coef_data[*] coef_swap test_mode scan_en}]

# O drives the east pins directly. Outside, the channel east of the tile carries each bit about
# 100 um to its clamp and DAC register (some 120 ps with the AND and setup); 600 ps leaves the
# tile 365 ps at 1 GHz, of which its own clock-to-output and pin buffer use about 100.
set east_outputs [get_ports {element_en[*] lsb[*]}]

# Scan ports carry data only in shift; each mode sets scan_budget for them.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $tile_clock]

set_input_delay {*}$outside -max 600 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_input_delay {*}$outside -max 400 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 600 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

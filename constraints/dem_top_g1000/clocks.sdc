# Functional clocks of the top and their crossing, for func and tiles_off

create_clock -name sclk -period 1000 [get_ports sclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set sample_clock sclk
set apb_clock pclk

# Functional clocks through dem_clock_mux
set_case_analysis 0 [get_ports test_mode]

# sclk and pclk are asynchronous. Store words cross as held data qualified by a synchronized
# grant, and the flags through two-flop synchronizers, so each crossing is bounded by one sclk
# period, the shorter of the two, to keep the synchronizers' settling time.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks pclk]
# Asynchronous crossings: no hold relation between pclk and sclk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks pclk]

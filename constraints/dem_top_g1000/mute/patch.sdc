# Channel-mute patch logic, synthesized on its own: the grade's clocks, and its pins timed as
# register pins of the released top on the clock of their side

create_clock -name sclk -period 1000 [get_ports sclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports test_mode]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks pclk]

# sclk side
set_input_delay 0 -clock sclk [get_ports {sample_next* sclk_reset_held srst_n}]
set_output_delay 0 -clock sclk [get_ports sample_d*]

# pclk side
set_input_delay 0 -clock pclk [get_ports {psel penable pwrite paddr* pstrb0 pwdata* ready_n reset_cut_n}]
set_input_delay 0 -clock pclk [get_ports {read_data_next* pslverr_next presetn pclk_reset_held}]
set_output_delay 0 -clock pclk [get_ports {read_data_d* pslverr_d}]

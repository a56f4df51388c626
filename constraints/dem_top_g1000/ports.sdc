# Top margins and port budgets for every mode, on the clocks named in sample_clock and apb_clock

foreach clock [lsort -unique [list $sample_clock $apb_clock]] {
    set_clock_uncertainty -setup 35 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set dac_outputs [get_ports {dac_en_ch*[*] dac_lsb_ch*[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_load 10 $dac_outputs
set_load 5 $apb_outputs
set_load 5 [get_ports {scan_out[*]}]
set_load 5 [get_ports pmic_dem_en]

set sample_inputs [get_ports {sample_ch*[*]}]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*]}]

# Chain 17 runs through the pclk flops, so its two pins are timed on the APB clock; the other
# scan pins are on the sample clock
set sclk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
set test_inputs [get_ports [concat [lmap chain $sclk_chains { string cat "scan_in\[$chain\]" }] scan_en test_mode]]
set test_outputs [get_ports [lmap chain $sclk_chains { string cat "scan_out\[$chain\]" }]]
set pclk_chain_in [get_ports {scan_in[17]}]
set pclk_chain_out [get_ports {scan_out[17]}]

source /opt/signoff/sdc.tcl
set sample_side [at_mean_arrival $sample_clock]
set apb_side [at_mean_arrival $apb_clock]

# Samples and DAC pins
set_input_delay {*}$sample_side -max 530 $sample_inputs
set_input_delay {*}$sample_side -min 0 $sample_inputs
set_output_delay {*}$sample_side -max 470 $dac_outputs
set_output_delay {*}$sample_side -min 0 $dac_outputs

# APB, with irq as a registered pclk output
set_input_delay {*}$apb_side -max 5000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs

# No register reads paddr[1:0], pstrb[3:2] or pwdata[31:16]: words are aligned and no register is
# wider than 16 bits. Once the tree is built, a delay on the mean arrival's reference pin makes a
# port that drives nothing an unconstrained endpoint, so these take the plain clock.
set apb_unread [get_ports [concat {paddr[0] paddr[1] pstrb[2] pstrb[3]} \
    [lmap bit {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} { string cat "pwdata\[$bit\]" }]]]
set_input_delay -clock $apb_clock -max 5000 $apb_unread
set_input_delay -clock $apb_clock -min 0 $apb_unread
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Scan pins; each mode sets scan_budget
set_input_delay {*}$sample_side -max $scan_budget $test_inputs
set_input_delay {*}$sample_side -min 0 $test_inputs
set_output_delay {*}$sample_side -max $scan_budget $test_outputs
set_output_delay {*}$sample_side -min 0 $test_outputs
set_input_delay {*}$apb_side -max $scan_budget $pclk_chain_in
set_input_delay {*}$apb_side -min 0 $pclk_chain_in
set_output_delay {*}$apb_side -max $scan_budget $pclk_chain_out
set_output_delay {*}$apb_side -min 0 $pclk_chain_out

# Asynchronous pins get a zero delay on their own domain so that every port is constrained;
# the bounds below then replace the clock relation. The delay is on the plain clock, because on
# the mean arrival's reference pin it would add the tree's latency to paths that the bounds time
# from the pin.
set_input_delay -clock $sample_clock 0 [get_ports {srst_n pmic_dem_good}]
set_input_delay -clock $apb_clock 0 [get_ports presetn]
set_output_delay -clock $sample_clock 0 [get_ports pmic_dem_en]

# srst_n is asserted asynchronously through the reset synchronizer and the gates that force
# pmic_dem_en low and the clamps closed. Its release is synchronized, so we bound the path
# to one sclk period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports srst_n]
# srst_n asynchronous: no hold relation to any clock
set_false_path -hold -from [get_ports srst_n]

# presetn is asserted asynchronously in the pclk domain and released by its synchronizer;
# bounded by one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn asynchronous: no hold relation to any clock
set_false_path -hold -from [get_ports presetn]

# pmic_dem_good comes from the board PMIC with no timing to sclk. It enters a two-flop
# synchronizer, and in test mode it also gates the clamps directly; bounded by one sclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pmic_dem_good]
# pmic_dem_good asynchronous: no hold relation to any clock
set_false_path -hold -from [get_ports pmic_dem_good]

# The PMIC samples pmic_dem_en on its own, so the pin only needs to follow its flop and
# forcing gates within one sclk period.
set_max_delay 1000 -ignore_clock_latency -to [get_ports pmic_dem_en]

# dem_top, scan shift mode

create_clock -name tclk -period 10000 [get_ports tclk]
set sample_clock tclk
set apb_clock tclk

# Test mode: dem_clock_mux gives tclk to both domains. scan_en is left free, so that the shift
# and the capture cycles are both timed, with the scan_en tree to every flop.
set_case_analysis 1 [get_ports test_mode]

# The tester holds VDD_DEM up while it shifts, since the tile chains need it, so the raw
# pmic_dem_good that opens the scan-out clamps stays high.
set_case_analysis 1 [get_ports pmic_dem_good]

# The tester gets 30% of tclk on each scan pin.
set scan_budget 3000
source [file join [file dirname [info script]] ports.sdc]

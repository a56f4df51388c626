# Power recovery of the tile: placement and repairs price the power of the tile bench's workload,
# replayed from its port trace, and slack beyond the target goes to power and area. Stages that
# read no constraints (the timing views) have nothing to price.
if {[llength [all_clocks]] == 0} {
    return
}
set power_test $::build/workload_ports.vcd
if {![file exists $power_test]} {
    error "power test: no port trace at $power_test"
}
set_power_test -input_vcd $power_test -scope workload_ports/bench/dut
set_opt_config -spend_slack 1

# dem_top clock trees

set start placed
source flow/dem_top/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The sample and DAC registers are port registers, spread from the west edge to every channel
# foot. Sign-off holds them within 30 ps of the mean arrival, so the tree's skew is bounded
# below that instead of being spent on timing. The test clock muxes and tile clock gates are
# not copied, because the constraints and the scan chains find them by name.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 25 -no_gate_clones
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, so the constraints are read again with it built
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

check_top_constraints
estimate_parasitics -placement
report_clock_skew

# Port register arrival at SS
foreach {group pattern} {samples u_sample_reg_ch* dac u_dac_reg_ch*} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"] {
        with_output_to_variable text { report_arrival -scene ss -digits 1 $pin }
        if {[regexp {\(sclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    if {$arrivals eq {}} {
        error "no sclk arrival found at the $group registers"
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock arrival at %s registers: %.1f to %.1f ps over %d pins" \
        $group [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

report_stage cts
save_stage cts

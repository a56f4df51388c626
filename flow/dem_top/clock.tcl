# dem_top timing repair behind the clock trees

set start cts_tree
source flow/dem_top/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the tree's mean arrival, so the constraints are read again with it built
set ::clock_tree_built 1
read_sdc $sdc

# The shift hold buffers sit on paths that have room in functional mode, where setup repair would
# take them out again; they are held as placed
set shift_hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr shift_hold_cells
    }
}
puts "clock stage: $shift_hold_cells shift hold buffers held"
repair_timing -setup -skip_pin_swap
repair_hold 10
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

# Shift hold after the functional repair. The first new mode takes over the scenes and drops the
# functional constraints, so this comes after the stage is saved.
set_mode shift
read_sdc $constraints/shift.sdc
set_propagated_clock [all_clocks]
with_output_to_variable shift_hold { report_worst_slack -min -digits 1 }
puts "cts shift: [string trim $shift_hold]"

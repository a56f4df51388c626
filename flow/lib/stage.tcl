# Stage databases, reports and checks

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

proc report_stage {name} {
    global build
    set report $build/$name.timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_design_area >> $report
    with_output_to_variable wns { report_worst_slack -max -digits 1 }
    with_output_to_variable hold { report_worst_slack -min -digits 1 }
    with_output_to_variable tns { report_tns -digits 1 }
    with_output_to_variable area { report_design_area }
    puts "$name: [string trim $wns], [string trim $hold], [string trim $tns], [string trim $area]"
}

# Stop where an endpoint is untimed, a clock is missing or a loop is cut
proc check_constraints {} {
    with_output_to_variable found { check_setup -verbose }
    if {[string trim $found] ne ""} {
        puts $found
        error "timing setup is not clean"
    }
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

# Worst slew over every corner at the clock pins of registers, clock gates and tree buffers
proc check_clock_slew {limit} {
    set pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
    foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
        lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
    }
    foreach cell [get_cells -quiet clkbuf_*] {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    set worst 0
    set where none
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "clock slew: worst %.1f ps at %s, %d pins, limit %s ps" $worst $where [llength $pins] $limit]
    if {$worst > $limit} { error "clock slew over $limit ps at $where" }
}

# Stop where a global route leaves any gcell edge over its capacity
proc check_congestion {report} {
    set edges 0
    if {[file exists $report]} {
        set channel [open $report]
        set edges [regexp -all {violation type:} [read $channel]]
        close $channel
    }
    puts "global route: $edges gcell edges over capacity"
    if {$edges > 0} { error "global route overflows on $edges gcell edges ($report)" }
}

# Hold repair to a margin over the 8 ps of hold uncertainty that sign-off applies. The margin
# goes into the uncertainty and repair aims just under zero: with a positive -hold_margin the
# router's repair also pads every endpoint that meets hold narrowly, hundreds of scan hops.
proc repair_hold {margin} {
    set clocks [get_clocks -filter "is_generated == 0"]
    set_clock_uncertainty -hold [expr {8 + $margin}] $clocks
    repair_timing -hold -hold_margin -0.001
    set_clock_uncertainty -hold 8 $clocks
}

# dem_top routing on M2 to M7

set start cts
set ::clock_tree_built 1
source flow/dem_top/setup.tcl
set_propagated_clock [all_clocks]

# Global route and repair on its wires. At 0.25 one gcell edge of the spine overflowed by a
# track; the spine is the only way across the die for the tiles' load and sample wires.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.1
file delete $build/congestion.rpt
global_route -congestion_report_file $build/congestion.rpt
check_congestion $build/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental

# Clock slew on the routed tree. The tree cells are held from repair, so the few drivers that
# leave a slow edge on the long spans are made stronger here by hand, and a root buffer behind a
# clock port or a test clock mux (which has no stronger size) is moved towards it.
set clock_buffer_steps {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew_target 55

proc clock_slew_pins {} {
    set pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
    foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
        lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
    }
    foreach cell [get_cells -quiet clkbuf_*] {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    return $pins
}

proc strengthen_clock_drivers {target steps} {
    set block [ord::get_db_block]
    set changed 0
    set seen {}
    foreach pin [clock_slew_pins] {
        if {[get_property $pin slew_max] <= $target} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$port eq "" || ![string match clkbuf_* [$load getName]]} continue
            set box [[$block findBTerm [get_full_name $port]] getBBox]
            lassign [$load getLocation] x1 y1
            $load setLocation [expr {([$box xMin] + $x1) / 2}] [expr {([$box yMin] + $y1) / 2}]
            puts "clock buffer [$load getName] moved halfway to its port [get_full_name $port]"
            incr changed
            continue
        }
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[lsearch -exact $seen $name] >= 0} continue
        lappend seen $name
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set step [lsearch -exact $steps $master]
        if {$step >= 0 && $step < [llength $steps] - 1} {
            $inst setDoNotTouch 0
            replace_cell $name [lindex $steps [expr {$step + 1}]]
            $inst setDoNotTouch 1
            puts "clock driver $name: $master to [lindex $steps [expr {$step + 1}]]"
            incr changed
        } elseif {$step < 0} {
            set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {![string match clkbuf_* [$load getName]]} continue
            lassign [$inst getLocation] x0 y0
            lassign [$load getLocation] x1 y1
            $load setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            puts "clock buffer [$load getName] moved halfway to its driver $name ($master)"
            incr changed
        }
    }
    return $changed
}

for {set round 0} {$round < 3} {incr round} {
    if {[strengthen_clock_drivers $clock_slew_target $clock_buffer_steps] == 0} break
    detailed_placement
    estimate_parasitics -global_routing
}

repair_timing -setup -skip_pin_swap
repair_hold 10
detailed_placement
check_placement
global_route -end_incremental
check_congestion $build/congestion.rpt

# Detailed routing starts only where the global routes fit and setup is nearly met; the ECO
# stage takes the last few ps on extracted wires.
# The slew gate is stricter than sign-off's 60 ps at typical on register clock pins: it takes
# the worst of SS and FF, and clock gate and tree buffer inputs as well.
estimate_parasitics -global_routing
report_stage global_route
check_clock_slew 60
with_output_to_variable wns { report_worst_slack -max -digits 1 }
regexp {(-?[0-9.]+)\s*$} [string trim $wns] -> wns
if {$wns < -20} { error "routing: setup misses by $wns ps on global routes" }

# Decap fills the free sites of the spine and channels before detailed routing, and filler what
# is left. Every threshold flavour is listed, since a site between cells of one flavour takes
# fill of that flavour.
filler_placement {DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_placement

report_stage routed
save_stage routed

# dem_top timing ECO on the routed database

set start routed
set ::clock_tree_built 1
source flow/dem_top/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.1

# Scan shift and the functional mode are repaired together, since the functional repair alone
# left shift hold 3.5 ps short on the cross-domain D pins. The first mode takes over the loaded
# corners' scenes; the second gets scenes of its own from the same libraries.
proc time_both_modes {spef} {
    set_mode shift
    read_sdc $::constraints/shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
    foreach tag {SS FF} {
        set libraries {}
        foreach library [get_libs *] {
            set name [get_name $library]
            if {[string match "*_${tag}_*" $name] || [string match "*_$tag" $name]} {
                lappend libraries $name
            }
        }
        define_scene func_[string tolower $tag] -mode func -liberty $libraries
    }
    read_sdc $::sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# Timing on extracted wires. The timer sees an extraction only through a SPEF, so each one is
# written and read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
time_both_modes $build/routed.spef
report_stage eco_start

# Repair on the extracted wires, with new and moved cells routed incrementally
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap

# Shift hold gets the functional margin too. The sample ports' paths into their registers read
# up to 10 ps worse at sign-off than in the repair's shift scene, and missed by 7 ps without it.
set_mode shift
set_clock_uncertainty -hold 18 [get_clocks tclk]
set_mode func
repair_hold 10
set_mode shift
set_clock_uncertainty -hold 8 [get_clocks tclk]
set_mode func

# Every input port drives one buffer alone. Setup repair behind the clock tree rebuffered some
# port nets, which left logic on the port itself.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set first_load [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [$first_load getName]]} continue
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer
    puts "port buffer: [$bterm getName] had [llength $loads] loads"
}
detailed_placement
check_placement
global_route -end_incremental
check_congestion $build/congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# Extraction drops the router's patches, so the database and DEF are written first
save_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
check_clock_slew 60

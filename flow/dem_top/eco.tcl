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
    read_sdc constraints/dem_top/shift.sdc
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
repair_hold 10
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

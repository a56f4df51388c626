# dem_tile clock tree

set start placed
source flow/dem_tile/setup.tcl

if {![info exists tile_clock_options]} {
    set tile_clock_options {}
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable {*}$tile_clock_options
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival, so the constraints are read again with it built
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
repair_timing -setup

# A grade may move registers whose pins all have this much setup slack (ps) to RVT flops, which
# take less power on the clock pin
if {[info exists tile_register_swap_margin]} {
    set swapped 0
    foreach register [all_registers -cells] {
        if {![regsub {_L$} [get_property $register ref_name] _R slower]} continue
        set worst 1e9
        foreach pin [get_pins -of_objects $register -filter "direction == output || name == D || name == SI"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst > $tile_register_swap_margin} {
            replace_cell $register $slower
            incr swapped
        }
    }
    puts "registers: $swapped of [llength [all_registers -cells]] moved to RVT"
    estimate_parasitics -placement
    repair_timing -setup
}

# A small hold margin: the flow has read hold within 1 ps of sign-off, and flat timing at the top
# equal to the tile's own. Larger margins pad hundreds of scan hops that never fail.
repair_hold 3
detailed_placement
check_placement

check_constraints
estimate_parasitics -placement
report_clock_skew
check_clock_slew 60
report_stage cts
set stage_report cts
source flow/dem_tile/stage_paths.tcl
save_stage cts

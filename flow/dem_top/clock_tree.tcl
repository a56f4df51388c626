# dem_top clock trees, built on the test clock

# In scan shift tclk drives both domains through their clock muxes, so the sclk and pclk trees
# behind the muxes are one clock there. Building them under the shift constraints balances the
# two against each other, as shift hold needs; in functional mode the two stay asynchronous.
set start placed
set sdc_mode shift
source flow/dem_top/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The sample and DAC registers are port registers, spread from the west edge to every channel
# foot. Sign-off holds them within 30 ps of the mean arrival, so the tree's skew is bounded
# below that instead of being spent on timing; the shift constraints would steer a timing-driven
# tree by paths that do not matter in functional mode, so the tree is built for skew alone. The
# test clock muxes and tile clock gates are not copied, because the constraints and the scan
# chains find them by name. Tree cells stand at most 60 um apart and a leaf drives at most 16
# registers within 30 um: on the long spans across the die the stock tree left 116 ps of slew at
# a tree buffer once routed globally.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 25 -no_timing -no_gate_clones -distance_between_buffers 60 \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree ahead of the clock muxes carries tclk only, which the functional constraints block, so
# later repair would take its buffers for idle data buffers and remove them. Every driver of a
# clock net is therefore held as built, the muxes and tile clock gates with it.
set held 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr held
        }
    }
}
puts "clock cells held: $held"

# Shift hold. The D paths between the two domains and from the ports meet on one clock here, so
# their hold is repaired under the shift constraints, counted from the tree's mean arrival. The
# clock stage holds these buffers as placed, so the functional margin serves. At twice that
# margin, repair put a buffer on nearly every scan hop of the top (2,176 against 461).
set ::clock_tree_built 1
read_sdc $sdc
repair_hold 10
detailed_placement
check_placement
report_stage cts_tree
save_stage cts_tree

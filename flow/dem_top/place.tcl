# dem_top placement: regions by data flow, global placement, scan chains, repair and legal places

set start floorplan
source flow/dem_top/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# Floorplan figures, read back from the placed tiles
for {set c 0} {$c < 4} {incr c} {
    set box [[$block findInst u_tile$c] getBBox]
    set tile_x($c) [expr {double([$box xMin]) / $dbu}]
    set tile_width [expr {double([$box getDX]) / $dbu}]
    set tile_height [expr {double([$box getDY]) / $dbu}]
}
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set spine_bottom $tile_height
set spine_top [expr {$die_height - $tile_height}]

# Placement region for the instances that match a pattern (regular expressions, on names without
# the database's escapes)
proc region_for {name boxes patterns} {
    global block dbu
    set insts {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $inst_name]} {
                lappend insts $inst
                break
            }
        }
    }
    if {$insts eq {}} {
        error "region $name: no instance matches {$patterns}"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    foreach inst $insts {
        $region addInst $inst
    }
    puts "region $name: [llength $insts] instances"
}

# Channel feet
# A tile's DAC registers, clamps and clamp enable take the quarter of the channel east of it
# that meets its DAC ports.
proc channel_cells {channel} {
    return [list "^u_dac_reg_ch$channel\\." "^u_clamp$channel\\.g_(element|lsb)" \
        "^u_power_seq\\.clamp_open\\\[$channel\\\]"]
}
for {set c 0} {$c < 4} {incr c} {
    set x0 [expr {$tile_x($c) + $tile_width}]
    set x1 [expr {$c < 3 ? $tile_x([expr {$c + 1}]) : $die_width}]
    set north [expr {$c + 4}]
    region_for dac_ch$c [list [list $x0 0 $x1 [expr {$tile_height / 4}]]] [channel_cells $c]
    region_for dac_ch$north [list [list $x0 [expr {$die_height - $tile_height / 4}] $x1 $die_height]] \
        [channel_cells $north]
}

# Sample registers by the west ports
region_for samples [list \
    [list 0 [expr {$tile_height / 2}] $tile_x(0) [expr {$die_height - $tile_height / 2}]] \
    [list 0 $spine_bottom [expr {3 * $tile_x(0)}] $spine_top]] \
    [list {^u_sample_reg_ch[0-7]\.}]

# Test clock muxes by the clock ports, just east of the sample registers, so that each clock
# reaches its mux on a short wire and the trees start at the west end of the spine. The legalizer
# cannot serve two regions on one box, so the boxes do not overlap.
region_for clock_muxes [list [list [expr {3 * $tile_x(0)}] $spine_bottom [expr {4 * $tile_x(0)}] $spine_top]] \
    [list {^u_sclk_mux\.} {^u_pclk_mux\.}]

global_placement -timing_driven -density 0.6
source flow/dem_top/scan_stitch.tcl

# Port buffers. Synthesis folds the sample registers' reset into an AND at the D pin and drives
# the DAC pins from the scan flops' inverted outputs, so without them most ports meet logic cells
# directly.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# scan_en reaches every flop and tile across the die and is free in the layout's constraints, so
# its tree is repaired for setup here rather than left to the clock tree stage
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

check_top_constraints
estimate_parasitics -placement
report_stage placed
save_stage placed

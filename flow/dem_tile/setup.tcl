# dem_tile: views, netlist or stage database, constraints

set design dem_tile
set build $::env(FLOW_BUILD)
source $::env(FLOW_GRADE)
set constraints $grade_constraints($design)
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/stage.tcl

# Cells that repair may not use, as in synthesis: the scan flops and clock gates come from the
# flow and the RTL, and the x1p and xp drives are barred as in the kit's own flow.
set_dont_use {DFFHQx4* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

if {[info exists start]} {
    read_db $build/$start.odb
} else {
    read_verilog $build/synth.v
    link_design $design
}

# The layout's own constraints, unless the stage names another mode or none
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {$sdc_mode ne ""} {
    set sdc $constraints/$sdc_mode.sdc
    read_sdc $sdc
}
source flow/lib/rc.tcl
run_hook setup

# dem_top: views, netlist or stage database, constraints

set design dem_top
set build $::env(FLOW_BUILD)
source $::env(FLOW_GRADE)
set constraints $grade_constraints($design)
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/stage.tcl

# Tile abstract and, once written, its timing views
read_lef $::env(TILE_LEF)
foreach {corner tag} {ss SS ff FF} {
    set view $::env(TILE_VIEWS)/dem_tile_$tag.lib
    if {[file exists $view]} {
        read_liberty -corner $corner $view
    } else {
        puts "WARNING: $view is missing, so paths into and out of the tiles are not timed"
    }
}

if {[info exists start]} {
    read_db $build/$start.odb
} else {
    read_verilog $build/synth.v
    link_design $design
}

# The layout's own constraints, unless the stage names another mode
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set sdc $constraints/$sdc_mode.sdc
read_sdc $sdc
source flow/lib/rc.tcl
run_hook setup

# Timing setup check. In the functional constraints tclk only reaches the blocked side of the test
# clock muxes and has no input delay on purpose, so that one finding is let through.
proc check_top_constraints {} {
    with_output_to_variable found { check_setup -verbose }
    set left {}
    set heading ""
    foreach line [split $found \n] {
        if {[string match "Warning: *" $line]} {
            set heading $line
        } elseif {[string trim $line] ne "" && !([string match "*missing set_input_delay*" $heading]
                && [string trim $line] eq "tclk")} {
            lappend left "$heading [string trim $line]"
        }
    }
    if {$left ne {}} {
        puts [join $left \n]
        error "timing setup is not clean"
    }
}

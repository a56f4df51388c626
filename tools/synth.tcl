# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC BLACKBOXES RTL...
# A speed grade's settings and the design's macros come in SYNTH_DONT_USE, SYNTH_EFFORT,
# SYNTH_POWER_VCD with SYNTH_POWER_WEIGHT, and SYNTH_DEFINES.

lassign $argv top out sdc blackboxes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# Libraries at SS, LVT first so that it sets the units and holds every flop and clock gate
set nldm $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        lappend libraries $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
lappend libraries $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty {*}$libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin and the scan flops come from the flow. The x1p and xp drives are
# barred as in the kit's own flow, and the layout bars them too.
set barred {DFFHQx4* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
    lappend barred {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $barred

# Registers stay by name and polarity, so that the layout can be proved against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box $blackboxes { lappend boxes -blackbox $box }
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$boxes {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
# A price on the power of a workload, replayed from the port trace of its bench
if {[info exists ::env(SYNTH_POWER_VCD)]} {
    read_activity -scope workload_ports/bench/dut $::env(SYNTH_POWER_VCD)
    lappend effort -power $::env(SYNTH_POWER_WEIGHT)
    set_clock_gating -off
}
synthesize {*}$effort -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist $out/synth.v

# Threshold mix; SLVT is capped at 28% of the instances
set total 0
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]
puts [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > 28.0} { error "SLVT share [format %.1f $share]% is over 28%" }

# Power intent read against the synthesized top, then written back as the tools understood it

set build $::env(FLOW_BUILD)
source flow/lib/kit.tcl
read_lef $::env(TILE_LEF)
read_verilog $build/synth.v
link_design dem_top
read_upf -file upf/dem_top.upf
write_upf $build/dem_top.read.upf

# Early static IR drop of the placed top, fed at the bumps only

set build $::env(FLOW_BUILD)
source flow/lib/kit.tcl
read_lef $::env(TILE_LEF)
read_db $build/placed.odb
set nldm $platform/lib/NLDM
foreach library [glob $nldm/asap7sc7p5t_*_TT_nldm_2*.lib*] {
    if {[regexp {_(LVT|RVT|SLVT)_} $library]} {
        read_liberty $library
    }
}
source scripts/ir_setup.tcl

# The network of each rail is also written as a SPICE deck, from which the maps are drawn
foreach net {VDD VDD_DEM VSS} {
    analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv \
        -error_file $ir_dir/$net.errors
    write_pg_spice -net $net -vsrc $ir_dir/$net.vsrc $ir_dir/$net.sp
}

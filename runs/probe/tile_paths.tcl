# Worst paths of the released tile at 1 GHz: the loop stages and each port group, on its extracted wires

set start final
set sdc constraints/dem_tile_g1000/func.sdc
set ::clock_tree_built 1
set ::env(FLOW_CORNERS) ss
source flow/dem_tile/setup.tcl
read_spef $build/final.spef
set build $::env(PROBE_OUT)
set stage_report probe
source flow/dem_tile/stage_paths.tcl

foreach {group from to} {
    sample {sample[*]} {}
    north {rst_n coef_we coef_addr[*] coef_data[*] coef_swap} {}
    east {} {element_en[*] lsb[*]}
} {
    if {$from ne ""} {
        with_output_to_variable path { report_checks -from [get_ports $from] -path_delay max -format full -digits 1 }
    } else {
        with_output_to_variable path { report_checks -to [get_ports $to] -path_delay max -format full -digits 1 }
    }
    regexp {Startpoint: (\S+)} $path -> start_point
    regexp {Endpoint: (\S+)} $path -> end_point
    regexp {(-?[0-9.]+)\s+slack} $path -> slack
    puts "port $group: slack $slack ps, $start_point -> $end_point"
    set channel [open $build/port_$group.rpt w]
    puts $channel $path
    close $channel
}
report_tns -digits 1
report_worst_slack -max -digits 1

# Worst path into each stage of the selector loop: Q (filter sums), C (pair compare), V (decision)

set stage_paths $build/$stage_report.loop.rpt
set summary {}
foreach {stage pattern} {Q {^g_element\[[0-9]+\]\.u_filter\.sum_} C {^u_compare\.} V {^u_select\.decision}} {
    set ends {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend ends [get_pins -of_objects $cell -filter "name == D"]
        }
    }
    if {[llength $ends] == 0} { error "loop paths: no register of stage $stage" }
    with_output_to_variable path { report_checks -to $ends -path_delay max -format full -digits 1 }
    regexp {Startpoint: (\S+)} $path -> from
    regexp {Endpoint: (\S+)} $path -> to
    regexp {(-?[0-9.]+)\s+slack} $path -> slack
    lappend summary "stage $stage: slack $slack ps, $from -> $to"
    append text "# stage $stage\n$path\n"
}
set channel [open $stage_paths w]
puts $channel [join $summary \n]
puts $channel $text
close $channel
puts [join $summary \n]

# Scan chains by location: the flops are split into a west and an east half of equal count, and
# each half is threaded through vertical strips, down one and up the next, from the north edge
# where scan_in and scan_out sit. SDFH has only QN, so every stage inverts the shifted data.

set strip_width 4.0
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flops [lsort -real -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan stitch: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

foreach chain {0 1} {
    set members [lindex $halves $chain]
    set west [lindex $members 0 1]
    set order {}
    set strips {}
    foreach flop $members {
        dict lappend strips [expr {int(([lindex $flop 1] - $west) / $strip_width)}] $flop
    }
    set direction -decreasing
    foreach strip [lsort -integer [dict keys $strips]] {
        lappend order {*}[lsort -real $direction -index 2 [dict get $strips $strip]]
        set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low; the last flop drives it instead
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    if {[llength [$previous getBTerms]] > 0} { error "scan stitch: the last flop of chain $chain already drives a port" }
    $port disconnect
    $port connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    puts "scan chain $chain: [llength $order] flops"
}

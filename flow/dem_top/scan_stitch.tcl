# Top scan chains 16 and 17, stitched by location

# Chain 16 holds the sclk flops and chain 17 the pclk flops. A flop's domain is found by tracing
# its clock pin back through buffers and gates to the domain's test clock mux.
set chain_roots [dict create 16 u_sclk_mux.u_mux 17 u_pclk_mux.u_mux]

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 32} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [string map {\\ {}} [$driver getName]]
        if {$name in [dict values $::chain_roots]} {
            return $name
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Members by domain
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set members [dict create 16 {} 17 {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    set chain ""
    dict for {number mux} $chain_roots {
        if {$root eq $mux} {
            set chain $number
        }
    }
    if {$chain eq ""} {
        error "scan stitch: [$inst getName] is clocked from neither test clock mux"
    }
    lassign [$inst getLocation] x y
    dict lappend members $chain [list $inst $x $y]
}

# Order. A chain runs east along the south half of the die and back west along the north half,
# so that both its ends are at the west edge with the scan ports. SDFH has only QN, so every
# stage inverts the shifted data.
foreach chain {16 17} {
    set south {}
    set north {}
    foreach flop [dict get $members $chain] {
        if {[lindex $flop 2] < $die_middle} {
            lappend south $flop
        } else {
            lappend north $flop
        }
    }
    set order [concat [lsort -integer -increasing -index 1 $south] [lsort -integer -decreasing -index 1 $north]]

    # A chain must not end on a synchronizer's first stage, whose data comes from another domain
    set last [llength $order]
    while {$last > 1 && [string match *sync.stage1* [[lindex $order $last-1 0] getName]]} {
        incr last -1
    }
    if {$last < [llength $order]} {
        set order [concat [lrange $order 0 $last-2] [lrange $order $last end] [list [lindex $order $last-1]]]
    }

    # Stitching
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
    if {[llength [$previous getBTerms]] > 0} {
        error "scan stitch: the last flop of chain $chain already drives a port"
    }
    $port disconnect
    $port connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    puts "scan chain $chain: [llength $order] flops"
}

# Power intent read on the final top netlist, with the tiles as their LEF macro

set failures 0

proc fail {text} {
    global failures
    puts "upf_netlist: $text"
    incr failures
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "UPF NETLIST FAIL"
        exit 1
    }
    puts "UPF NETLIST PASS"
    exit 0
}

# Any error while reading ends the check.
if {[catch {
    source flow/lib/kit.tcl
    read_lef $::env(TILE_LEF)
    read_verilog $::env(UPF_NETLIST)
    link_design dem_top
    read_upf -file $::env(UPF_FILE)
    write_upf $::env(UPF_OUT)
} message]} {
    fail "read failed: $message"
    finish
}
set block [ord::get_db_block]

# supplies and domain supplies, as the reader understood them
set ports {}
set supplies {}
set primary {}
set stream [open $::env(UPF_OUT)]
set text [read $stream]
close $stream
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {[regexp {^\s*create_supply_port\s+(\S+)} $line -> port]} {
        lappend ports $port
    }
    if {[regexp {^\s*create_supply_net\s+(\S+)} $line -> net]} {
        lappend supplies $net
    }
    if {[regexp {^\s*set_domain_supply_net\s+(\S+)\s+.*-primary_power_net\s+(\S+)\s+-primary_ground_net\s+(\S+)} \
            $line -> domain power ground]} {
        dict set primary $domain [list $power $ground]
    }
}
puts "upf_netlist: supply ports [lsort $ports], supply nets [lsort $supplies]"
foreach net {VDD VDD_DEM VSS} {
    if {[lsearch -exact $ports $net] < 0} {
        fail "supply port $net is missing"
    }
    if {[lsearch -exact $supplies $net] < 0} {
        fail "supply net $net is missing"
    }
}

# domains
set domains {}
foreach domain [$block getPowerDomains] {
    dict set domains [$domain getName] [$domain getElements]
}
foreach {domain power ground} {PD_TOP VDD VSS PD_DEM VDD_DEM VSS} {
    if {![dict exists $domains $domain]} {
        fail "power domain $domain is missing"
        continue
    }
    if {![dict exists $primary $domain]} {
        fail "power domain $domain has no primary supply"
        continue
    }
    puts "upf_netlist: domain $domain on [join [dict get $primary $domain] { and }],\
        elements [dict get $domains $domain]"
    if {[dict get $primary $domain] ne [list $power $ground]} {
        fail "power domain $domain is on [dict get $primary $domain], expected $power and $ground"
    }
}

# The tiles are found in the netlist by their master, and each must be in the switched domain.
set tiles {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "dem_tile"} {
        lappend tiles [$instance getName]
    }
}
set tiles [lsort -dictionary $tiles]
set switched {}
if {[dict exists $domains PD_DEM]} {
    set switched [dict get $domains PD_DEM]
}
puts "upf_netlist: [llength $tiles] dem_tile instances in the netlist: $tiles"
if {[llength $tiles] != 8} {
    fail "[llength $tiles] dem_tile instances, expected 8"
}
set inside 0
foreach tile $tiles {
    if {[lsearch -exact $switched $tile] < 0} {
        fail "$tile is not in PD_DEM, so it would stay on VDD"
    } else {
        incr inside
    }
}
puts "upf_netlist: $inside of [llength $tiles] tile instances in PD_DEM on VDD_DEM"
foreach element $switched {
    set instance [$block findInst $element]
    if {$instance eq "NULL"} {
        fail "PD_DEM element $element is no instance of the netlist"
    } elseif {[[$instance getMaster] getName] ne "dem_tile"} {
        fail "PD_DEM element $element is a [[$instance getMaster] getName], not a tile"
    }
}

# isolation strategies, one for the DAC outputs and one for the scan outputs of each tile
set strategies 0
foreach isolation [$block getIsolations] {
    incr strategies
    set signal [$isolation getIsolationSignal]
    set net [expr {[$block findNet $signal] eq "NULL" ? "not a net of this netlist" : "a net"}]
    puts "upf_netlist: isolation [$isolation getName] in [[$isolation getPowerDomain] getName],\
        clamp [$isolation getClampValue], signal $signal ($net)"
    if {[[$isolation getPowerDomain] getName] ne "PD_DEM" || [$isolation getClampValue] ne "0"} {
        fail "isolation [$isolation getName] is not a clamp to 0 of PD_DEM"
    }
}
if {$strategies != 2 * [llength $tiles]} {
    fail "$strategies isolation strategies, expected [expr {2 * [llength $tiles]}]"
}

finish

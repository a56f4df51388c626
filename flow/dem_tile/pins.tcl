# Pins by edge: samples west in the spine half, enables and LSBs east above the notch,
# clock, reset, load port and test on the north edge facing the spine

# A derivative of a released tile takes that tile's signal pins as they stand in its DEF
if {[info exists ::env(FLOW_PIN_DEF)]} {
    set channel [open $::env(FLOW_PIN_DEF)]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]
        || ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pin_section]} {
        error "pins: no units or PINS section in $::env(FLOW_PIN_DEF)"
    }
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
    set block [ord::get_db_block]
    if {$def_units != [$block getDbUnitsPerMicron]} {
        error "pins: $::env(FLOW_PIN_DEF) is in $def_units units per micron"
    }
    set placed 0
    foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $pin_section] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: no port $name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    set signals [llength [lsearch -all -exact [lmap bterm [$block getBTerms] { $bterm getSigType }] SIGNAL]]
    if {$placed != $signals} {
        error "pins: $placed signal pins in $::env(FLOW_PIN_DEF) for $signals signal ports"
    }
    puts "pins: $placed taken from $::env(FLOW_PIN_DEF)"
    return
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set_io_pin_constraint -region left:[format %.3f $notch_y]-[format %.3f $height] \
    -pin_names [port_names {sample[*]}]
set_io_pin_constraint -region right:[format %.3f $notch_y]-[format %.3f $height] \
    -pin_names [port_names {element_en[*] lsb[*]}]
set_io_pin_constraint -region top:* \
    -pin_names [port_names {sclk rst_n coef_we coef_addr[*] coef_data[*] coef_swap test_mode scan_en scan_in[*] scan_out[*]}]

# North pins go on M3, where a pin on M5 left a spacing fault, and clear of the M5 straps,
# whose via stacks down to the edge rail left a short with a pin placed on one
set strap_gaps {}
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            set west [expr {double([$box xMin]) / $dbu - 0.1}]
            set east [expr {double([$box xMax]) / $dbu + 0.1}]
            lappend strap_gaps -exclude top:[format %.3f $west]-[format %.3f $east]
        }
    }
}
if {[llength $strap_gaps] == 0} { error "pins: no M5 straps to keep the north pins clear of" }
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 1.0 {*}$strap_gaps

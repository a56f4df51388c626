# dem_top channel-mute ECO on the released final database

set start start
set ::clock_tree_built 1
source flow/dem_top/setup.tcl
source $::env(MUTE_PATCH_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.1

set db [ord::get_db]
set block [ord::get_db_block]
set prefix u_mute.
global_route -start_incremental

# Names in the database escape bus brackets
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "mute: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "mute: $name/$pin is not connected"
    }
    return $net
}

# An input port drives one buffer alone, so the patch takes the buffer's output
proc port_input_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "mute: no port $port"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start cells stay where they are
set start_status {}
foreach inst [$block getInsts] {
    lappend start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# Patch pins on the released netlist
set inputs [dict create]
foreach port {test_mode presetn srst_n psel penable pwrite} {
    dict set inputs $port [port_input_net $port]
}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    dict set inputs "paddr\[$bit\]" [port_input_net "paddr\[$bit\]"]
}
foreach bit {0 1 2 3 4 5 6 7} {
    dict set inputs "pwdata\[$bit\]" [port_input_net "pwdata\[$bit\]"]
}
dict set inputs pstrb0 [port_input_net "pstrb\[0\]"]
dict set inputs pclk_reset_held [pin_net u_pclk_reset_sync.u_stage2 QN]
dict set inputs sclk_reset_held [pin_net u_sclk_reset_sync.u_stage2 QN]
dict set inputs ready_n [pin_net {u_apb.ready$_SDFF_PP0_} QN]
dict set inputs reset_cut_n [pin_net {u_apb.reset_cut$_DFFE_PP_} QN]

# Registers whose D pin the patch takes over
set targets [dict create pslverr {u_apb.pslverr$_DFFE_PP_}]
foreach bit {0 1 2 3 4 5 6 7} {
    dict set targets "read_data\[$bit\]" "u_apb.read_data\[$bit\]\$_DFFE_PP_"
}
for {set channel 0} {$channel < 8} {incr channel} {
    for {set bit 0} {$bit < 16} {incr bit} {
        dict set targets "sample\[[expr {16 * $channel + $bit}]\]" "u_sample_reg_ch$channel.q\[$bit\]\$_DFF_P_"
    }
}
set changed_nets {}
set outputs [dict create]
set sinks [dict create]
# The patch goes in ahead of any buffers in front of the D pin, so that the released hold
# buffers stay between it and the register.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

dict for {key register} $targets {
    regexp {^(\w+)(.*)$} $key -> base index
    set sink [[find_inst $register] findITerm D]
    set old_net [$sink getNet]
    while {[llength [$old_net getITerms]] == 2} {
        set driver [driver_of $old_net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set sink [$driver findITerm A]
        set old_net [$sink getNet]
    }
    dict set inputs "${base}_next$index" $old_net
    lappend changed_nets $old_net
    set net [odb::dbNet_create $block [odb_name "$prefix${base}_d$index"]]
    set held [[$sink getInst] isDoNotTouch]
    [$sink getInst] setDoNotTouch 0
    $sink disconnect
    $sink connect $net
    [$sink getInst] setDoNotTouch $held
    dict set outputs "${base}_d$index" $net
    dict set sinks "${base}_d$index" [$sink getInst]
}

# Patch cells. Flops become the scan flop of their drive; clocks, scan enable and scan data are
# joined once the flops have places.
set new_insts {}
set flops [dict create pclk {} sclk {}]
set patch_nets [dict create]
foreach cell $patch_cells {
    lassign $cell name master connections
    set clock ""
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master -> drive]} {
        set master SDFHx${drive}_ASAP7_75t_L
        set clock [dict get $connections CLK]
        dict lappend flops $clock $name
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
    if {$inst eq "NULL"} {
        error "mute: cannot create $name"
    }
    lappend new_insts $inst
    foreach {pin net_name} $connections {
        if {$pin eq "CLK"} continue
        if {[dict exists $inputs $net_name]} {
            set net [dict get $inputs $net_name]
            lappend changed_nets $net
        } elseif {[dict exists $outputs $net_name]} {
            set net [dict get $outputs $net_name]
        } elseif {[dict exists $patch_nets $net_name]} {
            set net [dict get $patch_nets $net_name]
        } elseif {[string match _*_ $net_name]} {
            set net [odb::dbNet_create $block [odb_name "${prefix}net$net_name"]]
            dict set patch_nets $net_name $net
        } else {
            error "mute: patch net $net_name of $name is neither a patch pin nor its own"
        }
        [$inst findITerm $pin] connect $net
    }
}
puts "mute: [llength $new_insts] cells, [llength [dict get $flops pclk]] pclk and [llength [dict get $flops sclk]] sclk flops"

# Places: each new cell goes to the weighted mean of the cells it connects to, the new ones
# included, with a weight of one over the other pins of each net, and is held in the region of the
# sample registers at the west end of the spine, where the crossing's two halves meet. A forcing
# gate goes beside the cell whose input it takes over, the sample register or its first hold
# buffer, so that the sample logic drives the same wire as before.
set region [$block findRegion samples]
set boxes [$region getBoundaries]
proc into_region {x y} {
    set best ""
    foreach box $::boxes {
        set cx [expr {min(max($x, [$box xMin] + 500), [$box xMax] - 500)}]
        set cy [expr {min(max($y, [$box yMin] + 500), [$box yMax] - 500)}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    return [lrange $best 1 2]
}

set forcing [dict create]
dict for {key net} $outputs {
    if {[string match sample_d* $key]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set forcing [$iterm getInst] [center [dict get $sinks $key]]
            }
        }
    }
}
set start_x 5000
set start_y 85000

set position [dict create]
set neighbours [dict create]
foreach inst $new_insts {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 40 || $pins < 2} continue
        set weight [expr {1.0 / ($pins - 1)}]
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend list [list $weight [$other getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend list [list $weight [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    dict set neighbours $inst $list
    dict set position $inst [list $start_x $start_y]
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $new_insts {
        set sx 0.0
        set sy 0.0
        set total 0.0
        foreach entry [dict get $neighbours $inst] {
            lassign $entry weight other
            if {[dict exists $position $other]} {
                lassign [dict get $position $other] x y
            } elseif {[llength $other] == 2} {
                lassign $other x y
            } else {
                lassign [center $other] x y
            }
            set sx [expr {$sx + $weight * $x}]
            set sy [expr {$sy + $weight * $y}]
            set total [expr {$total + $weight}]
        }
        if {$total > 0} {
            set x [expr {$sx / $total}]
            set y [expr {$sy / $total}]
            if {[dict exists $forcing $inst]} {
                lassign [dict get $forcing $inst] x y
            }
            dict set position $inst [into_region $x $y]
        }
    }
}

# Fill and decap near new cells make room for them; those that no new cell covers go back in
# place at the end
set removed {}
proc around {insts} {
    set boxes {}
    foreach inst $insts {
        lassign [center $inst] x y
        lappend boxes [list [expr {$x - 3000}] [expr {$y - 1500}] [expr {$x + 3000}] [expr {$y + 1500}]]
    }
    return $boxes
}

proc make_room {boxes} {
    foreach fill [$::block getInsts] {
        if {![string match FILLER_* [$fill getName]]} continue
        set box [$fill getBBox]
        foreach room $boxes {
            lassign $room x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend ::removed [list [$fill getName] [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient]]
                $fill setDoNotTouch 0
                odb::dbInst_destroy $fill
                break
            }
        }
    }
}

# The region's sites are for its members, so every cell that lands in it joins it
proc in_region {x y} {
    foreach box $::boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {[in_region $x $y]} {
        $region addInst $inst
    }
}
make_room [around $new_insts]

# Clocks. The sclk flops join the leaf net of the nearest sample register. The pclk tree has no
# leaf near the west end, so the pclk flops get a buffer of their own on the net behind the
# tree's first buffer. Each group takes the scan enable through a buffer of its own, to leave the
# loads of the released scan enable tree as they were.
proc nearest {insts x y} {
    set best ""
    foreach candidate $insts {
        lassign [center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
        }
    }
    return [lindex $best 1]
}

proc group_center {names} {
    set sx 0
    set sy 0
    foreach name $names {
        lassign [center [find_inst $name]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}]]
}

proc new_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [odb_name $name]]
    lappend ::new_insts $inst
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {[in_region $x $y]} {
        $::region addInst $inst
    }
    [$inst findITerm A] connect $input
    lappend ::changed_nets $input
    set output [odb::dbNet_create $::block [odb_name "${name}_out"]]
    [$inst findITerm Y] connect $output
    return $output
}

set samples {}
foreach inst [$block getInsts] {
    if {[string match u_sample_reg_ch* [$inst getName]]} {
        lappend samples $inst
    }
}
foreach name [dict get $flops sclk] {
    set inst [find_inst $name]
    set reference [nearest $samples {*}[center $inst]]
    set net [[$reference findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    lappend changed_nets $net
}

set mux_output [[[find_inst u_pclk_mux.u_mux] findITerm Y] getNet]
set first_buffer ""
foreach iterm [$mux_output getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set first_buffer [$iterm getInst]
    }
}
if {$first_buffer eq ""} {
    error "mute: no clock buffer behind u_pclk_mux"
}
set pclk_clock [new_buffer ${prefix}pclk_buffer BUFx8_ASAP7_75t_L [[$first_buffer findITerm Y] getNet] \
    {*}[group_center [dict get $flops pclk]]]
foreach name [dict get $flops pclk] {
    [[find_inst $name] findITerm CLK] connect $pclk_clock
}

foreach clock {sclk pclk} {
    set names [dict get $flops $clock]
    lassign [group_center $names] x y
    set reference [nearest $samples $x $y]
    set enable [new_buffer ${prefix}${clock}_scan_enable BUFx4_ASAP7_75t_L [[$reference findITerm SE] getNet] $x $y]
    foreach name $names {
        [[find_inst $name] findITerm SE] connect $enable
    }
}
make_room [around [lrange $new_insts end-2 end]]
puts "mute: [llength $removed] fill and decap cells taken out for room"
detailed_placement
check_placement

# Scan: the new flops go at the ends of chain 16 (sclk) and chain 17 (pclk), synchronizer first
# stages first so that neither chain ends on one
foreach {chain clock} {16 sclk 17 pclk} {
    set names [lsort [dict get $flops $clock]]
    set order [concat [lsearch -all -inline $names *stage1*] [lsearch -all -inline -not $names *stage1*]]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set previous [$port getNet]
    lappend changed_nets $previous
    foreach name $order {
        set inst [find_inst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [odb_name "${name}_scan_q"]]
            [$inst findITerm QN] connect $previous
        }
    }
    $port disconnect
    $port connect $previous

    # The port's net keeps the port's name
    set link [$block findNet "scan_out\[$chain\]"]
    if {$link ne "NULL" && $link ne $previous} {
        $link rename "${prefix}scan_link_$chain"
    }
    $previous rename "scan_out\[$chain\]"
    puts "scan chain $chain: [llength $order] flops added at its end"
}

# Wires of every net that lost or gained a pin are routed again
set rerouted 0
foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "mute: $rerouted nets of the start database lose their wires"

global_connect
global_route -end_incremental
check_congestion $build/congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Timing on extracted wires in both modes, as the released ECO stage has it
proc time_both_modes {spef} {
    set_mode shift
    read_sdc $::constraints/shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
    foreach tag {SS FF} {
        set libraries {}
        foreach library [get_libs *] {
            set name [get_name $library]
            if {[string match "*_${tag}_*" $name] || [string match "*_$tag" $name]} {
                lappend libraries $name
            }
        }
        define_scene func_[string tolower $tag] -mode func -liberty $libraries
    }
    read_sdc $::sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/patched.spef
time_both_modes $build/patched.spef
report_stage patched

# Repair on the new paths only: every start cell is held, so repair adds buffers and sizes new cells
foreach {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
# Repair buffers need room along the spine between the APB registers and the west end
foreach box [$region getBoundaries] {
    if {[$box xMax] - [$box xMin] > 20000} {
        make_room [list [list [$box xMin] [$box yMin] 175000 [$box yMax]]]
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_cell_moves -skip_placing_again -skip_gate_cloning
set_mode shift
set_clock_uncertainty -hold 18 [get_clocks tclk]
set_mode func
repair_hold 10
set_mode shift
set_clock_uncertainty -hold 8 [get_clocks tclk]
set_mode func
set start_names [dict create]
foreach {name status} $start_status {
    dict set start_names $name 1
}
set new_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name]} {
        if {![string match $prefix* $name]} {
            $inst rename $prefix$name
        }
        lappend new_insts $inst
    }
}
puts "mute: [llength $new_insts] cells added before fill, [llength $removed] fill and decap cells taken out"
detailed_placement
check_placement

# Fill back where no new cell stands
set restored 0
foreach entry $removed {
    lassign $entry name master x y orient
    set fill [odb::dbInst_create $block [$db findMaster $master] $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    set box [$fill getBBox]
    set clash 0
    foreach inst $new_insts {
        set other [$inst getBBox]
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]
                && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            set clash 1
            break
        }
    }
    if {$clash} {
        odb::dbInst_destroy $fill
    } else {
        $fill setPlacementStatus PLACED
        incr restored
    }
}
puts "mute: [expr {[llength $removed] - $restored}] fill and decap cells removed, $restored put back"

global_connect
global_route -end_incremental
check_congestion $build/congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement -prefix ${prefix}fill_ {DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect

# Start cells keep their status
foreach {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
        $inst setDoNotTouch 0
    }
}
check_placement

save_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
check_clock_slew 60

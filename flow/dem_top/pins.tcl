# Pins: DAC ports at each channel's foot, everything else on the west edge

proc port_names {patterns} {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    if {$names eq {}} {
        error "no port matches {$patterns}"
    }
    return $names
}

# DAC ports at the channel feet
# Column 3's channel is the east margin. The pin placer does not see the grid's M5 strap pairs
# (5.4 um pitch, 0.3 um offset, 0.312 um a pair) that run to the die edge in the channels, and
# pins put on them shorted at the router, so each channel's pins take the free span after its
# first strap pair.
set strap_pitch 5.4
set strap_offset 0.3
set strap_pair 0.312
for {set c 0} {$c < 4} {incr c} {
    set channel_west [expr {$tile_x($c) + $tile_width + 0.5}]
    set channel_east [expr {$tile_x($c) + $tile_width + $channel - 0.5}]
    set strap [expr {$strap_offset + $strap_pitch * ceil(($channel_west - $strap_offset) / $strap_pitch)}]
    set x0 [expr {$strap + $strap_pair + 0.1}]
    set x1 [expr {$strap + $strap_pitch - 0.1}]
    if {$x1 > $channel_east} {
        error "channel $c has no free span between M5 straps for its DAC pins"
    }
    set north [expr {$c + 4}]
    set_io_pin_constraint -region bottom:[format %.3f $x0]-[format %.3f $x1] \
        -pin_names [port_names "dac_en_ch$c\[*\] dac_lsb_ch$c\[*\]"]
    set_io_pin_constraint -region top:[format %.3f $x0]-[format %.3f $x1] \
        -pin_names [port_names "dac_en_ch$north\[*\] dac_lsb_ch$north\[*\]"]
}

# West edge
# Samples sit beside the spine half of their tile row; the rest faces the spine.
set_io_pin_constraint -region left:[format %.3f [expr {$tile_height / 2}]]-[format %.3f $spine_bottom] \
    -pin_names [port_names {sample_ch0[*] sample_ch1[*] sample_ch2[*] sample_ch3[*]}]
set_io_pin_constraint -region left:[format %.3f $spine_top]-[format %.3f [expr {$spine_top + $tile_height / 2}]] \
    -pin_names [port_names {sample_ch4[*] sample_ch5[*] sample_ch6[*] sample_ch7[*]}]
set_io_pin_constraint -region left:[format %.3f $spine_bottom]-[format %.3f $spine_top] \
    -pin_names [port_names {sclk srst_n pclk presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*]
        prdata[*] pready pslverr irq pmic_dem_en pmic_dem_good tclk test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers M4 -ver_layers M5

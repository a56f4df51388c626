# Power grid: M8 and M9 mesh over the die, M7 onto the tiles' M6 pins, M1 to M7 outside the tiles

# The tiles' VDD pin is on the switched rail. The first rule that matches a pin wins, so the
# tiles' rule comes first.
add_global_connection -net VDD_DEM -inst_pattern {^u_tile[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DEM

# Strap groups: sets of one 2 um strap per net, 1 um apart, repeat across a stretch of the die.
# The grid generator drops a strap that comes within 2 um of a strap of another group, so each
# group keeps group_gap from both ends of its stretch.
set strap_width 2.0
set strap_slot 3.0
set group_gap 1.05

proc strap_group {layer start end nets} {
    global strap_width strap_slot group_gap
    set extent [expr {([llength $nets] - 1) * $strap_slot + $strap_width}]
    set period [expr {[llength $nets] * $strap_slot}]
    set first [expr {$start + $group_gap}]
    set sets [expr {int(floor(($end - $group_gap - $first - $extent) / $period + 1e-6)) + 1}]
    add_pdn_stripe -grid top -layer $layer -width $strap_width -spacing [expr {$strap_slot - $strap_width}] \
        -pitch $period -offset [expr {$first + $strap_width / 2}] -number_of_straps $sets -nets $nets
}

# Top metal mesh
# 2 um is the widest M8 allows. Over each tile row M8 carries VDD_DEM and VSS, with a VDD strap at
# both ends and one across the middle, so that VDD reaches every channel and channel foot from the
# bump columns; VDD also runs along the spine, and on M9 in the channels and end margins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
set vdd_band [expr {$strap_width + 2 * $group_gap}]
foreach {bottom top} [list 0 $spine_bottom $spine_top $die_height] {
    set middle [expr {($bottom + $top) / 2}]
    strap_group M8 $bottom [expr {$bottom + $vdd_band}] {VDD}
    strap_group M8 [expr {$bottom + $vdd_band}] [expr {$middle - $vdd_band / 2}] {VSS VDD_DEM}
    strap_group M8 [expr {$middle - $vdd_band / 2}] [expr {$middle + $vdd_band / 2}] {VDD}
    strap_group M8 [expr {$middle + $vdd_band / 2}] [expr {$top - $vdd_band}] {VDD_DEM VSS}
    strap_group M8 [expr {$top - $vdd_band}] $top {VDD}
}
strap_group M8 $spine_bottom $spine_top {VDD VSS}

strap_group M9 0 $tile_x(0) {VDD VSS}
for {set c 0} {$c < 4} {incr c} {
    set tile_east [expr {$tile_x($c) + $tile_width}]
    set channel_east [expr {$c < 3 ? $tile_x([expr {$c + 1}]) : $die_width}]
    strap_group M9 $tile_x($c) $tile_east {VDD_DEM VSS}
    strap_group M9 $tile_east $channel_east {VDD VSS}
}

# Spine and channel grid
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0 -nets {VDD VSS}

# The stock via arrays from M6 up break the kit's cut spacing, so their cuts are spread
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile grid, from the tiles' M6 pins up to M8
define_pdn_grid -name tile -voltage_domains CORE -macro -cells {dem_tile} -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5 -nets {VDD_DEM VSS}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.078

pdngen

foreach net {VDD VDD_DEM VSS} {
    check_power_grid -net $net -floorplanning
}

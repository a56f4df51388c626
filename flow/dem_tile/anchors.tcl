# Placement by data flow. Only registers keep their RTL names, so the register groups are
# anchored where the floorplan wants them and the placer brings their logic to them. Anchors
# are spread over their box in the order that a free placement gave them, held while the rest
# is placed, and freed again for legalization.

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [expr {double([$notch xMin]) / $dbu}]
set notch_y [expr {double([$notch yMax]) / $dbu}]
set bank_y [expr {$height - 30 * 0.27}]

proc anchor_group {block dbu pattern box} {
    lassign $box llx lly urx ury
    set members {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend members [list $inst $x $y]
    }
    if {[llength $members] == 0} { error "anchors: no register matches $pattern" }

    # Slots in evenly spaced rows, at least 1.6 um apart along a row
    set count [llength $members]
    set slots_per_row [expr {max(1, int(($urx - $llx) / 1.6))}]
    set rows [expr {int(ceil(double($count) / $slots_per_row))}]
    set row_pitch [expr {($ury - $lly) / $rows}]
    set members [lsort -integer -index 2 $members]
    for {set row 0} {$row < $rows} {incr row} {
        set band [lsort -integer -index 1 [lrange $members [expr {$row * $slots_per_row}] [expr {($row + 1) * $slots_per_row - 1}]]]
        set pitch [expr {($urx - $llx) / [llength $band]}]
        set y [expr {round(($lly + ($row + 0.5) * $row_pitch) / 0.27 - 0.5) * 0.27}]
        set slot 0
        foreach member $band {
            set inst [lindex $member 0]
            set x [expr {$llx + ($slot + 0.25) * $pitch}]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            incr slot
        }
    }
    puts "anchors $pattern: $count registers in $rows rows"
}

# Load port and shadow bank along the north edge, next to their pins. The active taps feed all
# fifteen filters, so they are left to the placer: anchored with the shadow words they cost the
# filter sums some 30 ps.
set anchored [list {u_bank.g_shadow*} [list 0 $bank_y $width $height] {u_bank.shadow_seed*} [list 0 $bank_y $width $height]]

# S0 and S1 at the west pins
lappend anchored {u_split.*} [list 0 $notch_y 10 $height]

# Comparison array over the west half
lappend anchored {u_compare.*} [list 0 0 $notch_x $bank_y]

# Rank and select (V), the LSB delay and O toward the east pins above the notch
set east [list [expr {$width - 20}] $notch_y $width $bank_y]
lappend anchored {u_select.*} $east {element_en*} $east {u_lsb.*} $east

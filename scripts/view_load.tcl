# Hand-off views of one level read back in the router: the netlist with its constraints, then the
# abstract and the timing views, or the netlist with the parasitics of one corner

set level $::env(VIEW_LEVEL)
set dir $::env(VIEW_DIR)
set tags {SS TT FF}
set ::env(FLOW_CORNERS) [string tolower $tags]
source flow/lib/kit.tcl
source flow/lib/corners.tcl

proc view {file text} {
    puts "view [file tail $file]: $text"
}

# Netlist, linked against the kit and the blocks' abstracts that it places
foreach lef $::env(VIEW_BLOCK_LEFS) {
    read_lef $lef
}
foreach {corner liberty} $::env(VIEW_BLOCK_LIBS) {
    read_liberty -corner $corner $liberty
}
read_verilog $dir/$level.v
link_design $level
set instances [get_cells *]
set blocks [get_cells -quiet -filter "ref_name == dem_tile" *]
if {![info exists ::env(VIEW_SPEF)]} {
    view $dir/$level.v "[llength $instances] instances, [llength $blocks] dem_tile"
}
if {[llength $instances] == 0} {
    error "$level.v holds no instance"
}

# Parasitics of one corner, in a session of their own: a second file would leave the nets that it
# lacks with those of the first. A driver may only go without them where its net has no load.
if {[info exists ::env(VIEW_SPEF)]} {
    set spef $dir/${level}_$::env(VIEW_SPEF).spef
    read_spef $spef
    with_output_to_variable found { report_parasitic_annotation -report_unannotated }
    set loaded 0
    set bare 0
    foreach line [split $found \n] {
        if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
        incr bare
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net]] > 0} {
            incr loaded
            puts "no parasitics: $name drives a load"
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $found -> count] || $count != $bare} {
        error "[file tail $spef]: cannot read the annotation report"
    }
    if {$loaded > 0} {
        error "[file tail $spef]: $loaded drivers with loads have no parasitics"
    }
    view $spef "annotated, $bare drivers without parasitics, none of them with a load"
    puts "VIEWS LOADED $level [file tail $spef]"
    exit
}

# Constraints of each mode, one after the other
foreach sdc [lsort [glob $dir/${level}_*.sdc]] {
    read_sdc $sdc
    view $sdc "read, [llength [all_clocks]] clocks in all"
}

# Abstract
read_lef $dir/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$level.lef has no macro $level"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set signal 0
set supply {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply [$term getName]
    } else {
        incr signal
    }
}
set obstruction_layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
view $dir/$level.lef [format "SIZE %.3f BY %.3f, %d signal pins, supply pins %s, obstructions on %s" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    $signal [join [lsort $supply] {, }] [join $obstruction_layers {, }]]
if {$signal == 0 || [llength $supply] == 0 || [llength $obstruction_layers] == 0} {
    error "$level.lef lacks signal pins, supply pins or obstructions"
}

# Timing views, each at its own corner
foreach tag $tags {
    set liberty $dir/${level}_$tag.lib
    read_liberty -corner [string tolower $tag] $liberty
    set cells [get_lib_cells -quiet ${level}_$tag/*]
    set pins [get_lib_pins -quiet ${level}_$tag/$level/*]
    view $liberty "library ${level}_$tag, [llength $cells] cell, [llength $pins] pins"
    if {[llength $cells] != 1 || [llength $pins] != $signal} {
        error "[file tail $liberty]: expected the cell $level with the abstract's $signal signal pins"
    }
}
puts "VIEWS LOADED $level"

# 1 GHz grade: the stage script in FLOW_SCRIPT, on the grade's own constraints

# The stage scripts name the 850 MHz constraint folders, so every SDC that they read is taken
# from the grade's folder of the same name instead
rename read_sdc read_sdc_shared
proc read_sdc {args} {
    set mapped [string map {constraints/dem_tile/ constraints/dem_tile_g1000/ constraints/dem_top/ constraints/dem_top_g1000/} $args]
    puts "grade g1000: read_sdc [lindex $mapped end]"
    read_sdc_shared {*}$mapped
}

# Tile grid: one more M6 pair just above the notch. The rows between the notch's top (38.88 um)
# and the next M6 pair (43.71 um) are fed through M5 alone, and at 1 GHz a clock leaf buffer
# there saw 0.43% of drop on VSS against the tile's 0.4%.
rename pdngen pdngen_shared
proc pdngen {args} {
    if {$::design eq "dem_tile"} {
        add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 39.5 -number_of_straps 1
        puts "grade g1000: M6 pair at 39.5 um above the notch"
    }
    pdngen_shared {*}$args
}

source $::env(FLOW_SCRIPT)

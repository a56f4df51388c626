# 1 GHz grade: the stage script in FLOW_SCRIPT, on the grade's own constraints

# The stage scripts name the 850 MHz constraint folders, so every SDC that they read is taken
# from the grade's folder of the same name instead
rename read_sdc read_sdc_shared
proc read_sdc {args} {
    set mapped [string map {constraints/dem_tile/ constraints/dem_tile_g1000/ constraints/dem_top/ constraints/dem_top_g1000/} $args]
    puts "grade g1000: read_sdc [lindex $mapped end]"
    read_sdc_shared {*}$mapped
}

source $::env(FLOW_SCRIPT)

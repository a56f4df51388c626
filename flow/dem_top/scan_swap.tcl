# Scan flops for the top

# Every DFFHQN becomes the SDFH of its drive under its own name, with SI left open until the
# chains are stitched. The reset synchronizers' DFFASRHQN have no scan twin and stay as they are.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# Nothing else may stay off the chains
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        incr plain
    }
}
if {$plain > 0} {
    error "scan swap: $plain flops have no scan twin"
}

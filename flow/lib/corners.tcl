# Corners: slow and fast by default, or those in FLOW_CORNERS; flops and clock gates are LVT
# unless FLOW_REGISTER_VTS names more threshold voltages for the flops

set nldm $platform/lib/NLDM
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        lappend libraries $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend libraries $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    foreach vt [expr {[info exists ::env(FLOW_REGISTER_VTS)] ? $::env(FLOW_REGISTER_VTS) : {LVT}}] {
        lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}

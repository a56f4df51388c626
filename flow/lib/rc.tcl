# Wire resistance and capacitance

source $platform/setRC.tcl

# The platform's clock figure assumes thin layers; the tree is routed on M5.
set_wire_rc -clock -layer M5

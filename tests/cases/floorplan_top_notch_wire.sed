# An M7 wire at x = 100 um in the south band, which is inside u_tile0's notch for any tile width in
# the plan's 95 to 123 um, on the net of port sample_ch0[0]
/^ *- sample_ch0\[0\] /,/;$/s/+ ROUTED /+ ROUTED M7 ( 100000 1000 ) ( * 30000 )\n      NEW /

# A signal wire on M8 in the west end margin, on the net of port sample_ch0[0]
/^ *- sample_ch0\[0\] /,/;$/s/+ ROUTED /+ ROUTED M8 ( 2000 60000 ) ( 3000 * )\n      NEW /

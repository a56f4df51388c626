# u_tile5 placed as drawn in the north row
s/^\( *- u_tile5 dem_tile + [A-Z]* ( -\?[0-9]* -\?[0-9]* )\) FS ;/\1 N ;/

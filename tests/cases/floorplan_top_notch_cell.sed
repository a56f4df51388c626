# The clock gate of u_tile0 moved into that tile's notch, at (100, 5) um
s/^\( *- u_tile_gate0\.u_icg [^ ]* + [A-Z]* ( \)-\?[0-9]* -\?[0-9]*/\1100000 5000/

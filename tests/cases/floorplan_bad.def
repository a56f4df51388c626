VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dem_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 111888 74520 ) ;
COMPONENTS 4 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 108 0 ) N ;
    - u_select.decision\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 60000 ) N ;
    - u_compare.g_row\[0\].g_pair\[1\].pair_less\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - _00412_ NAND2xp5_ASAP7_75t_R + PLACED ( 80000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - sample[0] + NET sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - element_en[0] + NET element_en[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50000 ) N ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 74478 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 55944 0 ) ( 111888 37260 ) ;
END BLOCKAGES
END DESIGN

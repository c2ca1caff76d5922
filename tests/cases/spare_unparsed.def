# ============================================================================
# spare_unparsed.def : COMPONENTS line without its y coordinate
# ============================================================================
# Written by hand: the inverter's place lacks its y.
VERSION 5.8 ;
DESIGN spare_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - spare_c01_tie TIELOx1_ASAP7_75t_R + PLACED ( 18000 15930 ) N ;
    - spare_c01_inv INVx1_ASAP7_75t_R + PLACED ( 20000 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_c01_tie_low ( spare_c01_tie L ) ( spare_c01_inv A ) + USE SIGNAL ;
END NETS
END DESIGN

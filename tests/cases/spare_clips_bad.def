# ============================================================================
# spare_clips_bad.def : two spare clusters for the clip check's bad case
# ============================================================================
# Written by hand.  Cluster 00 and cluster 01 have a tie cell and an
# inverter each; spare_clips_bad.py draws the matching layouts.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_clips_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 5 ;
    - spare_c00_tie TIELOx1_ASAP7_75t_SL + PLACED ( 2000 1890 ) N ;
    - spare_c00_inv INVx1_ASAP7_75t_SL + PLACED ( 2216 1890 ) N ;
    - spare_c01_tie TIELOx1_ASAP7_75t_SL + PLACED ( 7000 1890 ) N ;
    - spare_c01_inv INVx1_ASAP7_75t_SL + PLACED ( 7216 1890 ) N ;
    - _100_ INVx1_ASAP7_75t_SL + PLACED ( 5000 1890 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c00_tie_low ( spare_c00_tie L ) ( spare_c00_inv A ) + USE SIGNAL ;
    - spare_c01_tie_low ( spare_c01_tie L ) ( spare_c01_inv A ) + USE SIGNAL ;
END NETS
END DESIGN

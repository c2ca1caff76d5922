# ============================================================================
# spare_clips_nets_bad.def : ECO nets for the clip check's net bad case
# ============================================================================
# Written by hand.  spare_c00_inv drives net_a, a 24 um M2 wire with an M3
# riser, and the tie net of cluster 00 was routed anew.  net_c has no
# wire, and net_d and net_e have routing that cannot be read.
# spare_clips_bad.py draws the matching layouts.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_clips_nets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 6000 ) ;
COMPONENTS 4 ;
    - spare_c00_tie TIELOx1_ASAP7_75t_SL + PLACED ( 12000 1890 ) N ;
    - spare_c00_inv INVx1_ASAP7_75t_SL + PLACED ( 12216 1890 ) N ;
    - _100_ INVx1_ASAP7_75t_SL + PLACED ( 25000 1890 ) N ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 27000 1890 ) N ;
END COMPONENTS
NETS 5 ;
    - net_a ( spare_c00_inv Y ) ( _100_ A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1009 ) ( 25000 * )
      NEW M3 ( 25000 1009 ) ( * 4000 )
      NEW M2 ( 25000 1009 ) VIA23
      NEW M2 TAPER ( 1000 1009 ) RECT ( -20 -9 0 9 ) ;
    - spare_c00_tie_low ( spare_c00_tie L ) ( spare_c00_inv A ) + USE SIGNAL
      + ROUTED M2 ( 12100 4509 ) ( 14100 * ) ;
    - net_c ( _100_ Y ) ( _101_ A ) + USE SIGNAL ;
    - net_d ( _101_ Y ) + USE SIGNAL
      + ROUTED M2 ( 3000 2000 ) ( 4000 2500 ) ;
    - net_e + USE SIGNAL
      + ROUTED M2 ( 3000 2600 ) ( x4000 * ) ;
END NETS
END DESIGN

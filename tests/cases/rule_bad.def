# ============================================================================
# rule_bad.def : one fault of each manufacturability rule
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
TRACKS X 16 DO 300 STEP 64 LAYER M7 ;
COMPONENTS 5 ;
- u_root BUFx4_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_middle BUFx4_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
- u_wide AO222x2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_neighbour NAND2xp5_ASAP7_75t_R + PLACED ( 5648 1080 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 1200 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 32 ( 2576 2000 ) ( 2576 8000 )
  NEW M7 32 ( 2640 2000 ) ( 2640 8000 ) ;
END SPECIALNETS
NETS 3 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
- clock_middle ( u_root Y ) ( u_middle A ) + USE CLOCK
  + ROUTED M2 ( 2200 1200 ) ( 10100 * ) ;
- clock_leaf ( u_middle Y ) ( u_flop CLK ) + USE CLOCK
  + ROUTED M2 ( 10200 1200 ) ( 14050 * ) ;
END NETS
END DESIGN

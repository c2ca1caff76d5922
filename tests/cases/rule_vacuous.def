# ============================================================================
# rule_vacuous.def : routed top with nothing for the rules to count
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_vacuous ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
- u_gate NAND2xp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 1200 ) N ;
END PINS
NETS 1 ;
- clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
  + ROUTED M5 ( 50 1200 ) ( 14050 * ) ;
END NETS
END DESIGN

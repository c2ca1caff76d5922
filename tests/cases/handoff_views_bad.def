# ============================================================================
# handoff_views_bad.def : layout of the hand-off view check's bad case
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 3 ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_inverter INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- u_filler FILLER_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PLACED ( 0 2500 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + PLACED ( 0 3000 ) N ;
- dout[0] + NET dout[0] + DIRECTION OUTPUT + USE SIGNAL
  + PLACED ( 10000 2500 ) N ;
- dout[1] + NET dout[1] + DIRECTION OUTPUT + USE SIGNAL
  + PLACED ( 10000 3000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
END DESIGN

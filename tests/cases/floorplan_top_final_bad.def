# ============================================================================
# floorplan_top_final_bad.def : routed top with faults of its routing
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 335880 167940 ) ;
TRACKS X 16 DO 5248 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
- u_gate NAND2x1_ASAP7_75t_R + PLACED ( 160000 80000 ) N ;
- u_buffer BUFx4_ASAP7_75t_R + PLACED ( 170000 80000 ) N ;
- u_load BUFx4_ASAP7_75t_R + PLACED ( 180000 80000 ) N ;
END COMPONENTS
PINS 1 ;
- lay_valid + NET lay_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 160000 42 ) N ;
END PINS
NETS 3 ;
- lay_valid ( PIN lay_valid ) ( u_load Y ) + USE SIGNAL
  + ROUTED M5 ( 160000 42 ) ( * 60000 )
  NEW M8 ( 160000 60000 ) ( 180100 * ) ;
- gate_out ( u_gate Y ) ( u_buffer A ) + USE SIGNAL ;
- buffer_out ( u_buffer Y ) ( u_load A ) + USE SIGNAL
  + ROUTED M2 ( 170300 80100 ) ( 180100 * ) ;
END NETS
END DESIGN

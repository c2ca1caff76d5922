# ============================================================================
# floorplan_final_bad.def : routed partition with faults of its routing
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulc_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42000 24000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_gate NAND2x1_ASAP7_75t_R + PLACED ( 7500 5000 ) N ;
- u_buffer BUFx4_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- u_load BUFx4_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
END COMPONENTS
PINS 1 ;
- fbc_data[0] + NET fbc_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 42000 20000 ) W ;
END PINS
NETS 3 ;
- fbc_data[0] ( PIN fbc_data[0] ) ( u_gate A ) + USE SIGNAL
  + ROUTED M4 ( 42000 20024 ) ( 7600 * )
  NEW M7 ( 7600 20024 ) ( * 5100 ) ;
- gate_out ( u_gate Y ) ( u_buffer A ) + USE SIGNAL ;
- buffer_out ( u_buffer Y ) ( u_load A ) + USE SIGNAL
  + ROUTED M2 ( 20300 1200 ) ( 30100 * ) ;
END NETS
END DESIGN

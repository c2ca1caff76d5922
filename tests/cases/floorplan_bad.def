VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulc_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 24000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_west fakeregfile_32x46 + FIXED ( 1080 3000 ) N ;
- u_east fakeregfile_32x46 + FIXED ( 30000 3000 ) N ;
- u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
- u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
- u_flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 1080 ) N ;
- u_gate NAND2x1_ASAP7_75t_R + PLACED ( 7500 5000 ) N ;
- u_buffer BUFx4_ASAP7_75t_R + PLACED ( 38000 1080 ) N ;
END COMPONENTS
PINS 9 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 2000 ) W ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 3000 ) W ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 4000 ) W ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 5000 ) W ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 6000 ) W ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 7000 ) W ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 8000 ) W ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 9000 ) W ;
- fbc_data[0] + NET fbc_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 24000 ) S ;
END PINS
NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) ;
- flop_a_q ( u_flop_a QN ) ( u_buffer A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_buffer Y ) ;
- fbc_data[0] ( PIN fbc_data[0] ) ( u_gate A ) ;
END NETS
END DESIGN

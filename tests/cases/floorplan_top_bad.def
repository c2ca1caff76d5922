VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 167940 ) ;
TRACKS X 16 DO 5000 STEP 64 LAYER M7 ;
COMPONENTS 8 ;
    - u_row1 ulc_row + FIXED ( 0 89910 ) N ;
    - u_row0 ulc_row + FIXED ( 212324 89910 ) N ;
    - u_row3 ulc_row + FIXED ( 0 0 ) N ;
    - u_row2 ulc_row + FIXED ( 212324 0 ) FN ;
    - u_factor_store.g_bank\[0\].u_ram.u_narrow fakeram_256x64 + FIXED ( 114696 21060 ) N ;
    - u_factor_store.g_bank\[0\].u_ram.u_wide fakeram_256x128 + FIXED ( 114696 63060 ) FN ;
    - u_factor_store.g_bank\[3\].u_ram.u_narrow fakeram_256x64 + FIXED ( 180000 21060 ) N ;
    - u_factor_store.g_bank\[3\].u_ram.u_wide fakeram_256x128 + FIXED ( 180000 63060 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 160000 167898 ) S ;
    - lay_valid + NET lay_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 160000 167898 ) S ;
    - dl_in_valid + NET dl_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 84000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 1040 0 ) ( 1040 167940 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN

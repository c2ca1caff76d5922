# Hand-written ECO of the ECO-layer check's cases: n_a reaches the spare on
# M3 and M5; u_a moved; n_in rerouted without being listed.
VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1054 1080 ) N ;
    - spare_c00_inv INVx1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET n_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - n_in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 0 1200 ) ( 1150 * ) VIA12 ;
    - n_a ( u_a Y ) ( spare_c00_inv A ) + USE SIGNAL
      + ROUTED M2 ( 1300 1200 ) ( 2000 * ) VIA23
      NEW M3 ( 2000 1200 ) ( * 3000 ) VIA34
      NEW M5 ( 2000 3000 ) ( 5100 * ) ;
    - spare_c00_tie_low + USE SIGNAL ;
END NETS
END DESIGN

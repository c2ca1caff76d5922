# ============================================================================
# spare_none.def : routed level without spare cells
# ============================================================================
# Written by hand: a clock buffer, two registers and their logic, no spares.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 10800 ) N ;
    - u_gain.lay_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 12150 ) N ;
    - u_gain.lay_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 16000 12150 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 14000 12150 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 15000 12150 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0 A ) + USE CLOCK ;
    - clk_leaf_0 ( clkbuf_leaf_0 Y ) ( u_gain.lay_data\[0\]$_DFF_P_ CLK ) ( u_gain.lay_data\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _n5_ ( u_gain.lay_data\[0\]$_DFF_P_ QN ) ( _100_ A ) ( _100_ B ) + USE SIGNAL ;
END NETS
END DESIGN

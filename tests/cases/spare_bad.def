# ============================================================================
# spare_bad.def : spare clusters with a far register and wiring faults
# ============================================================================
# Written by hand.  Cluster 01 is complete and tied low.  Cluster 02 lacks
# its xor2, has a nand2 input on a design net, a buf input left open and an
# inv output on a design net.  u_far.hold[3] stands far from both clusters.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 10800 ) N ;
    - clkbuf_leaf_1 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 50000 27000 ) N ;
    - u_gain.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 9000 9990 ) N ;
    - u_gain.lay_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 12150 ) N ;
    - u_gain.lay_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 16000 12150 ) N ;
    - u_sequencer\.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 18900 ) FS ;
    - u_reg_file/enable_reg$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 58000 29700 ) N ;
    - reset_n$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 40500 ) N ;
    - u_far.hold\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 190000 54000 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 30000 21600 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 31000 21600 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 31054 21600 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - spare_c01_tie TIELOx1_ASAP7_75t_R + PLACED ( 18000 15930 ) N ;
    - spare_c01_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 18500 15930 ) N ;
    - spare_c01_nand2_1 NAND2xp5_ASAP7_75t_R + PLACED ( 19000 15930 ) N ;
    - spare_c01_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 19500 15930 ) N ;
    - spare_c01_inv INVx1_ASAP7_75t_R + PLACED ( 20000 15930 ) N ;
    - spare_c01_buf BUFx2_ASAP7_75t_R + PLACED ( 20500 15930 ) N ;
    - spare_c01_aoi21 AOI21xp5_ASAP7_75t_R + PLACED ( 18000 16200 ) FS ;
    - spare_c01_oai21 OAI21xp5_ASAP7_75t_R + PLACED ( 18500 16200 ) FS ;
    - spare_c01_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 19000 16200 ) FS ;
    - spare_c01_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 19800 16200 ) FS ;
    - spare_c01_aoi22 AOI22xp5_ASAP7_75t_R + PLACED ( 21000 16200 ) FS ;
    - spare_c02_tie TIELOx1_ASAP7_75t_R + PLACED ( 60000 31050 ) N ;
    - spare_c02_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 60500 31050 ) N ;
    - spare_c02_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 61000 31050 ) N ;
    - spare_c02_inv INVx1_ASAP7_75t_R + PLACED ( 61500 31050 ) N ;
    - spare_c02_buf BUFx2_ASAP7_75t_R + PLACED ( 62000 31050 ) N ;
    - spare_c02_aoi21 AOI21xp5_ASAP7_75t_R + PLACED ( 60000 31320 ) FS ;
    - spare_c02_oai21 OAI21xp5_ASAP7_75t_R + PLACED ( 60500 31320 ) FS ;
    - spare_c02_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 61000 31320 ) FS ;
    - spare_c02_dff_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 62200 31320 ) FS ;
    - spare_c02_aoi22 AOI22xp5_ASAP7_75t_R + PLACED ( 63400 31320 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0 A ) ( clkbuf_leaf_1 A ) ( u_gain.u_gate.u_icg CLK ) + USE CLOCK ;
    - clk_leaf_0 ( clkbuf_leaf_0 Y ) ( u_gain.lay_data\[0\]$_DFF_P_ CLK ) ( u_gain.lay_data\[1\]$_DFF_P_ CLK )
      ( u_sequencer\.state\[0\]$_DFF_P_ CLK ) ( reset_n$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 10100 10935 ) ( 16100 * )
      NEW M3 ( 16100 10935 ) ( * 40600 ) ;
    - clk_leaf_1 ( clkbuf_leaf_1 Y ) ( u_reg_file/enable_reg$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clk_gated ( u_gain.u_gate.u_icg GCLK ) ( u_far.hold\[3\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _n5_ ( u_gain.lay_data\[0\]$_DFF_P_ QN ) ( _100_ A ) ( spare_c02_nand2 B ) + USE SIGNAL ;
    - _n7_ ( spare_c02_inv Y ) ( _100_ B ) + USE SIGNAL ;
    - spare_c01_tie_low ( spare_c01_tie L ) ( spare_c01_nand2 A ) ( spare_c01_nand2 B )
      ( spare_c01_nand2_1 A ) ( spare_c01_nand2_1 B ) ( spare_c01_nor2 A ) ( spare_c01_nor2 B )
      ( spare_c01_inv A ) ( spare_c01_buf A ) ( spare_c01_aoi21 A1 ) ( spare_c01_aoi21 A2 )
      ( spare_c01_aoi21 B ) ( spare_c01_oai21 A1 ) ( spare_c01_oai21 A2 ) ( spare_c01_oai21 B )
      ( spare_c01_xor2 A ) ( spare_c01_xor2 B ) ( spare_c01_dff CLK ) ( spare_c01_dff D )
      ( spare_c01_aoi22 A1 ) ( spare_c01_aoi22 A2 ) ( spare_c01_aoi22 B1 ) ( spare_c01_aoi22 B2 ) + USE SIGNAL ;
    - spare_c02_tie_low ( spare_c02_tie L ) ( spare_c02_nand2 A ) ( spare_c02_nor2 A ) ( spare_c02_nor2 B )
      ( spare_c02_inv A ) ( spare_c02_aoi21 A1 ) ( spare_c02_aoi21 A2 ) ( spare_c02_aoi21 B )
      ( spare_c02_oai21 A1 ) ( spare_c02_oai21 A2 ) ( spare_c02_oai21 B ) ( spare_c02_dff CLK )
      ( spare_c02_dff D ) ( spare_c02_dff_1 CLK ) ( spare_c02_dff_1 D ) ( spare_c02_aoi22 A1 )
      ( spare_c02_aoi22 A2 ) ( spare_c02_aoi22 B1 ) ( spare_c02_aoi22 B2 ) + USE SIGNAL ;
END NETS
END DESIGN

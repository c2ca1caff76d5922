# ============================================================================
# spare_used_bad.def : faults of a metal-only ECO on the spare clusters
# ============================================================================
# Written by hand from tests/cases/spare_used.def, with
# tests/cases/spare_used_bad.txt as its list.  spare_c02_xor2 is wired but
# not listed, spare_c02_nor2 keeps B on its tie net, spare_c01_inv drives
# eco_gain_option instead of eco_full_range, spare_c01_oai21 leaves B open
# and shares eco_options_d with _100_ Y, spare_c02_inv drives no net and
# spare_c01_buf drives a net without loads.  u_far.hold[3] stands far from
# both clusters.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_used_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 31 ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 10800 ) N ;
    - u_reg_file.gain\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 12150 ) N ;
    - u_reg_file.gain\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 12150 ) N ;
    - u_gain.lay_data\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 80000 40500 ) N ;
    - u_gain.lay_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 84000 40500 ) N ;
    - u_far.hold\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 190000 54000 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 30000 21600 ) N ;
    - _101_ NAND3xp33_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 82000 37800 ) N ;
    - _102_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 78000 37800 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 31000 21600 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - spare_c01_tie TIELOx1_ASAP7_75t_R + PLACED ( 18000 15930 ) N ;
    - spare_c01_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 18500 15930 ) N ;
    - spare_c01_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 19500 15930 ) N ;
    - spare_c01_inv INVx1_ASAP7_75t_R + PLACED ( 20000 15930 ) N ;
    - spare_c01_buf BUFx2_ASAP7_75t_R + PLACED ( 20500 15930 ) N ;
    - spare_c01_aoi21 AOI21xp5_ASAP7_75t_R + PLACED ( 18000 16200 ) FS ;
    - spare_c01_oai21 OAI21xp5_ASAP7_75t_R + PLACED ( 18500 16200 ) FS ;
    - spare_c01_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 19000 16200 ) FS ;
    - spare_c01_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 19800 16200 ) FS ;
    - spare_c01_aoi22 AOI22xp5_ASAP7_75t_R + PLACED ( 21000 16200 ) FS ;
    - spare_c02_tie TIELOx1_ASAP7_75t_R + PLACED ( 80000 43200 ) N ;
    - spare_c02_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 80500 43200 ) N ;
    - spare_c02_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 81000 43200 ) N ;
    - spare_c02_inv INVx1_ASAP7_75t_R + PLACED ( 81500 43200 ) N ;
    - spare_c02_buf BUFx2_ASAP7_75t_R + PLACED ( 82000 43200 ) N ;
    - spare_c02_aoi21 AOI21xp5_ASAP7_75t_R + PLACED ( 80000 43470 ) FS ;
    - spare_c02_oai21 OAI21xp5_ASAP7_75t_R + PLACED ( 80500 43470 ) FS ;
    - spare_c02_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 81000 43470 ) FS ;
    - spare_c02_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 81800 43470 ) FS ;
    - spare_c02_aoi22 AOI22xp5_ASAP7_75t_R + PLACED ( 83000 43470 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 0 ) N ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0 A ) + USE CLOCK ;
    - clk_leaf_0 ( clkbuf_leaf_0 Y ) ( u_reg_file.gain\[0\]$_SDFFE_PP0P_ CLK ) ( u_reg_file.gain\[1\]$_SDFFE_PP0P_ CLK )
      ( u_gain.lay_data\[15\]$_DFF_P_ CLK ) ( u_gain.lay_data\[0\]$_DFF_P_ CLK ) ( u_far.hold\[3\]$_DFF_P_ CLK )
      ( spare_c01_dff CLK ) + USE CLOCK
      + ROUTED M2 ( 10100 10935 ) ( 20100 * )
      NEW M3 ( 20100 10935 ) ( * 16300 ) ;
    - _n1_ ( u_reg_file.gain\[0\]$_SDFFE_PP0P_ QN ) ( _100_ A ) ( spare_c01_oai21 A1 ) ( spare_c01_buf A ) + USE SIGNAL ;
    - _n2_ ( u_reg_file.gain\[1\]$_SDFFE_PP0P_ QN ) ( _100_ B ) ( spare_c01_oai21 A2 ) + USE SIGNAL ;
    - _n4_ ( u_gain.lay_data\[15\]$_DFF_P_ QN ) ( _102_ A ) ( spare_c02_inv A ) ( spare_c02_nor2 A )
      ( spare_c02_xor2 A ) + USE SIGNAL ;
    - _n5_ ( _102_ Y ) ( _101_ A ) ( _101_ B ) + USE SIGNAL ;
    - _n6_ ( _101_ Y ) ( u_gain.lay_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - eco_options_d ( spare_c01_oai21 Y ) ( _100_ Y ) ( spare_c01_dff D ) + USE SIGNAL ;
    - eco_full_range_n ( spare_c01_dff QN ) ( spare_c01_inv A ) + USE SIGNAL ;
    - eco_gain_option ( spare_c01_inv Y ) ( spare_c02_xor2 B ) + USE SIGNAL ;
    - eco_spare_buf ( spare_c01_buf Y ) + USE SIGNAL ;
    - eco_stray ( spare_c02_xor2 Y ) ( u_reg_file.gain\[1\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - eco_i_d15_gated ( spare_c02_nor2 Y ) ( _101_ C ) + USE SIGNAL ;
    - spare_c01_tie_low ( spare_c01_tie L ) ( spare_c01_nand2 A ) ( spare_c01_nand2 B )
      ( spare_c01_nor2 A ) ( spare_c01_nor2 B ) ( spare_c01_aoi21 A1 )
      ( spare_c01_aoi21 A2 ) ( spare_c01_aoi21 B ) ( spare_c01_xor2 A ) ( spare_c01_xor2 B )
      ( spare_c01_aoi22 A1 ) ( spare_c01_aoi22 A2 ) ( spare_c01_aoi22 B1 ) ( spare_c01_aoi22 B2 ) + USE SIGNAL ;
    - spare_c02_tie_low ( spare_c02_tie L ) ( spare_c02_nand2 A ) ( spare_c02_nand2 B ) ( spare_c02_buf A )
      ( spare_c02_aoi21 A1 ) ( spare_c02_aoi21 A2 ) ( spare_c02_aoi21 B ) ( spare_c02_oai21 A1 )
      ( spare_c02_oai21 A2 ) ( spare_c02_oai21 B ) ( spare_c02_nor2 B )
      ( spare_c02_dff CLK ) ( spare_c02_dff D ) ( spare_c02_aoi22 A1 ) ( spare_c02_aoi22 A2 )
      ( spare_c02_aoi22 B1 ) ( spare_c02_aoi22 B2 ) + USE SIGNAL ;
END NETS
END DESIGN

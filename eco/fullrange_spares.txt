# ============================================================================
# fullrange_spares.txt : release 1.2 spare cells that release 1.3 uses
# ============================================================================
# Read by the ECO stage (eco/fullrange.tcl) and by the spare map's check,
# which accepts exactly these spares off their tie nets.  Clusters 03, 06,
# 07, 08 and 20 lie beside u_reg_file and u_reg_port, 17 halfway south, and
# 02 and 04 beside the layer registers of u_gain.
#
# instance          net driven by its output  role
spare_c08_nand2     fullrange_page_n          address bits 7..3 not all 0
spare_c07_nand2     fullrange_write_n         not a write with address bits 2..0 = 6
spare_c07_oai21     fullrange_load            load: write to 0x06, or core reset
spare_c07_inv       fullrange_hold            hold: inverse of load
spare_c03_nand2     fullrange_value_n         inverse of write data bit 0 and core reset released
spare_c07_aoi22     fullrange_d               next state of FULL_RANGE
spare_c07_dff       fullrange_q_n             OPTIONS.FULL_RANGE register (QN)
spare_c06_inv       fullrange                 FULL_RANGE
spare_c20_nand2     fullrange_read_n          not FULL_RANGE read at address bits 2..0 = 6
spare_c20_inv       fullrange_rdata_0_n       inverse of the read data bit 0 of release 1.2
spare_c20_oai21     fullrange_rdata_0         read data bit 0 with OPTIONS
spare_c17_buf       fullrange_south           FULL_RANGE repeated towards u_gain
spare_c02_inv       fullrange_i_d15_n         inverse of the I next state bit 15
spare_c02_nor2      fullrange_i_d15           I bit 15 into any_high, low while FULL_RANGE is 1
spare_c04_inv       fullrange_q_d15_n         inverse of the Q next state bit 15
spare_c04_nor2      fullrange_q_d15           Q bit 15 into any_high, low while FULL_RANGE is 1

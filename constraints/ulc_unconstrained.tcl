# ============================================================================
# ulc_unconstrained.tcl : endpoints the top's timing leaves unconstrained
# ============================================================================

# ----------------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------------
expect_unconstrained [get_ports {reg_wdata[22] reg_wdata[23] reg_wdata[24] reg_wdata[25] reg_wdata[26]
                                 reg_wdata[27] reg_wdata[28] reg_wdata[29] reg_wdata[30] reg_wdata[31]}] \
    "unread input, the register map uses write data bits 21:0 and every register ignores the bits above"

# ----------------------------------------------------------------------------
# Reset synchronizer inputs
# ----------------------------------------------------------------------------
# reg_rst_n reaches clk at the data pin of a plain synchronizer.  The wire is
# timed under the set_max_delay from the reset ports, but reg_rst_n has no
# input delay, so its arrival is unclocked and the endpoint count takes the
# pin for unconstrained.  The reset synchronizers' clear pins are recovery
# checks, which the count leaves out.
expect_unconstrained [get_pins u_register_reset_core.first*/D] \
    "reg_rst_n into its clk synchronizer, bounded by the set_max_delay 1000 from the reset ports"

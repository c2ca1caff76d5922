# ============================================================================
# ulc_row_func.sdc : hand-off constraints of the 1.0 GHz grade
# ============================================================================

current_design ulc_row
create_clock -name clk -period 1000.0000 [get_ports {clk}]

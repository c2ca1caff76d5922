# ============================================================================
# ulc_row_func_1100.sdc : hand-off constraints of the 1.1 GHz grade
# ============================================================================

current_design ulc_row
create_clock -name clk -period 909.0000 [get_ports {clk}]

# ============================================================================
# flat_bad.sdc : constraints of the flat timing bad case
# ============================================================================

create_clock -name clk -period 500 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]

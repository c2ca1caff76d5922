# ============================================================================
# handoff_sdc_bad.sdc : hand-off constraints that read other files
# ============================================================================

current_design ulc_row
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
include ulc_row_budgets.sdc
set_input_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay\
    -reference_pin [lindex [source pins.tcl] 0] [get_ports {fbc_data[0]}]
set_output_delay 600.0000 {*}$outside -max [get_ports {psum_data[0]}]
set_case_analysis 1 [get_ports {scan_en}]

# ============================================================================
# constraints_bad.sdc : bad case of the constraints check
# ============================================================================
# Every command after the clock names an object that the bad case's design
# lacks, in the forms that the combiner's constraints use, so each must be
# reported as a miss.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x64]
set_case_analysis 0 [get_ports scan_mode]
set_input_delay -clock clk -max 560 [get_ports smp_*]
set_output_delay -clock clk_out -max 620 [get_ports y]
set_load 5 [get_nets no_net]
set_false_path -from [get_cells no_register*]
set_false_path -through [get_pins no_cell/A]
set_multicycle_path 2 -setup -to [get_cells no_stage]
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks reg_clk]

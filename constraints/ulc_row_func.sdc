# ============================================================================
# ulc_row_func.sdc : row partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off: the scan multiplexers and the clock-gate test enables hold
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The weight buffers have a typical view only, so their delays get twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers and are split
# for the 1.1 GHz grade, so they hold at both.  Samples, sequence and factor
# inputs arrive 560 ps and the core reset 640 ps after it, and psum_* are due
# 620 ps after it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {smp_* seq_* fbc_* scan_in*}]
set_input_delay  {*}$outside -max 560 $inputs
set_input_delay  {*}$outside -min 0   $inputs

set_input_delay  {*}$outside -max 640 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# row_id is tied at the top by a tie cell beside each pin, but the netlist is
# shared by all four rows, so it is timed as an input with a tie cell's
# budget rather than fixed by case analysis or left unbounded.
set_input_delay  {*}$outside -max 100 [get_ports row_id*]
set_input_delay  {*}$outside -min 0   [get_ports row_id*]

set outputs [get_ports {psum_* scan_out*}]
set_output_delay {*}$outside -max 620 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ============================================================================
# ulc_func.sdc : top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The three clocks are asynchronous.  No clock groups are declared, so a path
# between them that is not one of the crossings below shows up as a failure.
create_clock -name clk     -period 1000    [get_ports clk]
create_clock -name dl_clk  -period 1017.25 [get_ports dl_clk]
create_clock -name reg_clk -period 10000   [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off: the scan multiplexers, the clock-gate test enables and the
# reset synchronizer bypasses hold their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The factor banks have a typical view only, so their delays get twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Samples and factor writes (clk)
set core [at_mean_arrival clk]
set_input_delay  {*}$core -max 400 [get_ports {samp_valid samp_sos samp_data*}]
set_input_delay  {*}$core -min 0   [get_ports {samp_valid samp_sos samp_data*}]
set_output_delay {*}$core -max 400 [get_ports samp_ready]
set_output_delay {*}$core -min 0   [get_ports samp_ready]
set_input_delay  {*}$core -max 500 [get_ports {fac_valid fac_addr* fac_data*}]
set_input_delay  {*}$core -min 0   [get_ports {fac_valid fac_addr* fac_data*}]
set_output_delay {*}$core -max 500 [get_ports fac_ready]
set_output_delay {*}$core -min 0   [get_ports fac_ready]

# Layer output (clk)
set_output_delay {*}$core -max 450 [get_ports lay_*]
set_output_delay {*}$core -min 0   [get_ports lay_*]

# Downlink bus (dl_clk)
set downlink [at_mean_arrival dl_clk]
set_input_delay  {*}$downlink -max 410 [get_ports dl_in_*]
set_input_delay  {*}$downlink -min 0   [get_ports dl_in_*]
set_output_delay {*}$downlink -max 410 [get_ports dl_out_*]
set_output_delay {*}$downlink -min 0   [get_ports dl_out_*]

# Register port (reg_clk), by name since reg_clk and reg_rst_n share its prefix
set register [at_mean_arrival reg_clk]
set_input_delay  {*}$register -max 5000 [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay  {*}$register -min 0    [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0    [get_ports {reg_ack reg_rdata*}]

# Scan ports carry no data in this mode, but the chains' first flip-flops
# still check their scan inputs, so each port takes the budget of its chain's
# domain: chains 0 to 17 are on clk, 18 on dl_clk and 19 on reg_clk.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} { lappend core_chains $chain }
foreach {clock budget chains} [list $core 400 $core_chains $downlink 410 18 $register 5000 19] {
    set scan_inputs  [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
    set scan_outputs [get_ports [lmap chain $chains { string cat "scan_out\[" $chain "\]" }]]
    set_input_delay  {*}$clock -max $budget $scan_inputs
    set_input_delay  {*}$clock -min 0       $scan_inputs
    set_output_delay {*}$clock -max $budget $scan_outputs
    set_output_delay {*}$clock -min 0       $scan_outputs
}

# ----------------------------------------------------------------------------
# Register handshake crossings
# ----------------------------------------------------------------------------
# Request and acknowledge each enter the other clock through a two-flip-flop
# synchronizer.  The path into the first stage is bounded to 1 ns, with no
# hold check, since the receiving edge is unrelated.  The bound is one core
# clock period at 1.0 GHz and stays below two at 1.1 GHz.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells u_reg_port.u_request_sync.first*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells u_reg_port.u_request_sync.first*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_reg_port.u_acknowledge_sync.first*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_reg_port.u_acknowledge_sync.first*]

# Write flag, address and write data are held stable from the request until
# the acknowledge, and the core side reads them only after its synchronized
# request, two core clocks later.  The path is bounded to 1 ns, with no hold
# check.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_reg_port.write_q* u_reg_port.addr_q* u_reg_port.wdata_q*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_reg_port.write_q* u_reg_port.addr_q* u_reg_port.wdata_q*}] -to [get_clocks clk]

# Read data is held in the core clock from the access until the next access,
# and the register clock takes it only after its synchronized acknowledge.
# The path is bounded to 1 ns, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_port.access_rdata_q*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_reg_port.access_rdata_q*] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Reset synchronizer inputs
# ----------------------------------------------------------------------------
# The three resets are asynchronous to every clock.  Each enters its clock
# domains only at the first stages of synchronizers (the clear pins of the
# reset synchronizers, and the data pin of the plain synchronizer of
# reg_rst_n in clk).  The wire to them is bounded to 1 ns, with no hold or
# removal check, since the release edge is unrelated.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n dl_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n dl_rst_n}]

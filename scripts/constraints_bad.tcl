# ============================================================================
# constraints_bad.tcl : the bad case's constraints read by the timer
# ============================================================================
# Reads the bad case's netlist and applies its constraints, as a flow stage
# does, so that its log holds what the timer reports of them.
foreach lib $::env(BAD_LIBS) { read_liberty $lib }
read_verilog $::env(BAD_NETLIST)
link_design $::env(BAD_TOP)
read_sdc $::env(BAD_SDC)

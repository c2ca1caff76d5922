# ============================================================================
# lanes4.tcl : row partition sizes of L4, the four-lane product
# ============================================================================

# Height first: the top's die height is twice the partition's plus the
# downlink channel, and must hold the factor bank stack (126.096 um) with
# strips of at least 16 um north and south, so the partition's die is at
# least 73.11 um high; 263 rows give a core of 71.010 um and a die of
# 73.170 um.  The width came from L4's first scan netlist (3,074.5 um2 of
# cells and taps, 408.6 um2 of weight buffers) at 54% utilization: 91.152 um,
# 53.81% as placed.  Both stand from then on, as the five-lane core does.
set core_rows          263
set core_size          {91.152 71.010}

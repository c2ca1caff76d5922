# ============================================================================
# config_route.tcl : top-level clock tree, routing and finish settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trunks run.
set clock_estimate_layer     M5
set clock_buffers            {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer        BUFx12f_ASAP7_75t_SL
set clock_cluster_size       24
set clock_max_skew           30
set clock_ports              {clk dl_clk reg_clk}
set bank_clock_pin           clk

# Delay cells in front of the partitions' clk pins, tried in turn, up to the
# stage count, until the partitions' register mean is within the tolerance
# (ps, at the fast corner) of the top's
set balance_cells            {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                              BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set balance_tolerance        2.0
set balance_stages           4

# A partition that trails the top's registers gets no cell.  The trail costs
# psum_* setup at SS and hold into the partition's inputs at FF, which the
# top's own repair and the flat timing both see.  The first tree at 0.909 ns
# left the partitions 0.8 to 6.0 ps behind at SS and 12.6 to 17.9 ps at FF
# (release 2.0: 2.0 to 4.4 and 11.2 to 13.8).  Beyond this figure the tree
# must be built again.
set balance_trail_limit      15.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold keeps a margin at both corners, since the factor banks' typical-only
# views and timing across the hierarchy both read a few ps worse.
set setup_margin             10
set hold_margin              15
set eco_hold_margin          10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment         0.25
set route_bottom_layer       M2
set route_top_layer          M7

# Sites kept free beside each clock buffer on a trunk
set trunk_padding_sites      8

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold flavour takes fill of its own implant, decaps first.
set fill_masters             {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                              DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                              FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
set physical_masters         {TAPCELL_ASAP7_75t_* DECAP* FILLER*}

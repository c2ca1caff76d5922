# ============================================================================
# config_route.tcl : clock tree, routing and finish settings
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup keeps 10 ps for the drift from estimated to extracted wires (6.1 ps
# from the tree to the routed layout of release 2.0).  Hold keeps 15 ps, since
# the sign-off timer read hold at FF up to 5.8 ps below the flow's.
set setup_margin             10
set hold_margin              15

# The ECO round on the routed database runs where extracted hold is below
# the repair's own margin at either corner, or setup fails: routing takes a
# few ps of it.
set eco_hold_margin          15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustment         0.25
set route_bottom_layer       M2
set route_top_layer          M6

# Setup at the slow corner on global routes, in ps, below which the
# detailed route is not started
set route_setup_floor        -50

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

# ============================================================================
# config.tcl : layout settings of the row partition
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set site               asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_R
set tie_low_master     TIELOx1_ASAP7_75t_R
set port_buffer        BUFx4_ASAP7_75t_R
set weight_buffer      fakeregfile_32x46

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core, after the scan
# swap.  The aspect ratio is core height over width.
set utilization        54
set utilization_margin 2
set aspect_ratio       0.72
set core_margin        1.08

# The core's size in um (width height) is the product's, in
# product/lanesN.tcl at the end of this file.

# The east column of weight buffers stands at this share of the core width
# left over by the two columns, so the lanes get the larger part and the
# expansion unit, row buffer and collector the strip at the pin edge.
set lane_share         0.80

# Keep-out around the weight buffers, in microns (x y)
set macro_halo         {1.08 0.54}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port is on the east edge, which faces the spine at R0.  The broadcast
# arrives at the north end, next to the expansion unit, and the partial sums
# leave at the south end, next to the collector.
set pin_edge           right
set pin_layer          M4
set pin_region_fbc     {0.55 1.00}
set pin_region_psum    {0.00 0.30}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_distance       24

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Non-leaf clock nets take M5 and up; M7 and above belong to the top.
set signal_layers      M2-M6
set clock_layers       M5-M6
set top_layer          M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        4
set scan_enable        scan_en
set scan_in            scan_in
set scan_out           scan_out

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.62
set padding_min_pins   5
set padding_sites      1

# ----------------------------------------------------------------------------
# Product
# ----------------------------------------------------------------------------
# Sizes and places of the product that FLOW_LANES names, over the settings
# above
if {![info exists ::env(FLOW_LANES)]} { error "config: FLOW_LANES names no product" }
source [file join [file dirname [info script]] product lanes$::env(FLOW_LANES).tcl]

# ============================================================================
# config.tcl : layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set site               asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_R
set tie_low_master     TIELOx1_ASAP7_75t_R
set port_buffer        BUFx4_ASAP7_75t_R
set partition          ulc_row
set bank_wide          fakeram_256x128
set bank_narrow        fakeram_256x64

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is twice the partition's height plus the downlink channel, and
# twice as wide as it is tall.  The core fills the die, so the partitions sit
# flush in its corners.
set die_aspect         2.0
set downlink_channel   11.88
set core_margin        0.0

# Partitions by corner and orientation.  The partition's pins are on its east
# edge, so the west copies stand at R0 and the east copies at MY.
set partitions {
    u_row1 north-west R0
    u_row0 north-east MY
    u_row3 south-west R0
    u_row2 south-east MY
}

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------
# From west to east: channel, bank 0, channel, bank 1, centre strip, bank 2,
# channel, bank 3, channel.  Every bank's pins face the centre strip, so the
# west banks stand at MY and the east banks at R0.
set outer_channel      7.0
set bank_channel       10.0
set banks {
    0 west outer MY
    1 west inner MY
    2 east inner R0
    3 east outer R0
}
set bank_instance      {u_factor_store.g_bank[%d].u_ram}

# Gap between a bank's narrow RAM and the wide RAM above it, two M4 tracks.
# Abutted, the wide RAM's lowest pins lie 0.048 um from the narrow RAM's M4
# obstruction, which the router treats as wide metal and keeps 0.072 um from
# any wire, so those pins had no access.
set bank_gap           0.096

# Keep-out around the banks and partitions, in microns (x y)
set macro_halo         {1.08 0.54}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North and south pins stay within the spine, the downlink pins within the
# channel between the north and south partitions.
set pin_groups {
    top    {samp_* fac_* reg_* clk rst_n}
    bottom {lay_* scan_*}
    left   {dl_in_* dl_clk dl_rst_n}
    right  {dl_out_*}
}
set pin_layers_vertical   M5
set pin_layers_horizontal {M4 M6}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M9 straps are the top's supply pins, in VDD and VSS pairs.  Each
# partition draws about 46 mW through its M6 rows, and most of the top's drop
# lies along a row to the nearest stack of its net, so the straps stand at
# the least pitch that their width allows: 1.1 um apart, over the 1.0 um
# that M9 wider than 1 um must keep.
set core_m6_pitch      6.400
set mesh_width         1.600
set mesh_spacing       1.100
set mesh_pitch         5.400
set mesh_offset        2.000

# Cut pitches of the M6 to M9 stacks, in microns
set stack_cut_pitches  {V6 0.078 V7 0.078 V8 0.114}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_distance       24

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Non-leaf clock nets take M5 and up; M8 and M9 carry power only.
set signal_layers      M2-M7
set clock_layers       M5-M7
set top_layer          M7

# Every fourth M7 track is left to the chip, counted from the die's first M7
# track.
set reserved_layer     M7
set reserved_every     4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 15 belong to the partitions; the top's own chains by clock.
set scan_enable        scan_en
set scan_in            scan_in
set scan_out           scan_out
set partition_chains   4
set scan_chains {
    clk     {16 17}
    dl_clk  {18}
    reg_clk {19}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.60

# The downlink stages would follow their pins into the channels; a region in
# the centre strip at the height of the downlink channel keeps them in the
# spine.
set downlink_cells     {u_downlink.* u_downlink_reset.*}
set padding_min_pins   5
set padding_sites      1

# ----------------------------------------------------------------------------
# Product
# ----------------------------------------------------------------------------
# Sizes and places of the product that FLOW_LANES names, over the settings
# above
if {![info exists ::env(FLOW_LANES)]} { error "config: FLOW_LANES names no product" }
source [file join [file dirname [info script]] product lanes$::env(FLOW_LANES).tcl]

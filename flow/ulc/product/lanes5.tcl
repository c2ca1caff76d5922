# ============================================================================
# lanes5.tcl : top-level places of the five-lane product
# ============================================================================

# The outline follows from the partition's abstract (config.tcl); the signal
# pins stand where release 1.3 had them.
set pin_list_file         constraints/ulc_pins.txt

# The downlink tree's leaf buffers stay where the legalizer puts them, as in
# release 3.0.  Release 4.1 laid the top out again for its RTL mends alone,
# with the settings of release 3.0.
set downlink_leaves_in_region 0

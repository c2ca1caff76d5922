# ============================================================================
# lanes5.tcl : top-level places of the five-lane product
# ============================================================================

# The outline follows from the partition's abstract (config.tcl); the signal
# pins stand where release 1.3 had them.
set pin_list_file         constraints/ulc_pins.txt

# ============================================================================
# lanes4.tcl : top-level places of L4, the four-lane product
# ============================================================================

# The outline follows from the partition's abstract (config.tcl): 2 x 73.170
# um + the downlink channel of 11.880 um = 158.220 um high, 316.440 um wide.
# The signal pins are release 1.3's, moved onto that die by
# scripts/pin_list.py on the same edges in the same order: north and south
# pins 9.6 um west (two M5 strap pitches, near the spine's new centre), west
# and east pins 4.8 um south (the channel's new place, on the M4 and M6
# track pitches).
set pin_list_file         constraints/ulc_l4_pins.txt

# The downlink tree's leaf buffers are legalized inside the downlink region
# (cts.tcl), which takes their current off the row under the region.
set downlink_leaves_in_region 1

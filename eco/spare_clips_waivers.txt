# ============================================================================
# spare_clips_waivers.txt : waived markers of the spare-cluster clips
# ============================================================================
# Level, rule, box in um (left bottom right top) and the reason.

# A stack of eleven GATE.S.1 markers where spare_c17_dff abuts its neighbour
# in the partition's top row.  The 1.0 partition shows the same stack at
# x = 105.985 um in that row, and the sign-off command counts GATE.S.1 among
# the rules that stock blocks break.
ulc_row  GATE.S.1  100.10 76.60 100.30 77.00  abutment in the core's top row, as in the 1.0 layout at x = 105.985 um

# ============================================================================
# ulc_row_spare.toml : sign-off of the partition with its spare cells
# ============================================================================
include = ["signoff/ulc_row.limits.toml", "signoff/ulc_row_common.toml"]
design  = "designs/ulc_row.json"

# The reference netlist is the 1.0 RTL synthesized; the layout is the spare
# cells' ECO on the routed 1.0 partition.
[files]
synth = "build/ulc_row/synth.v"
def   = "build/ulc_row_spare/final.def"
gds   = "build/ulc_row_spare/final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ulc_row/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_c*_dff"]
reason = "a spare flip-flop has its clock pin tied low and is not on the tree, but the check counts every new flip-flop as a change of the tree"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# 39 clusters of ten cells (a tie cell and nine spares), no start cell
# moved, and only the 39 tie nets routed.
[[goal]]
figure = "cells_added"
max    = 390

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 39

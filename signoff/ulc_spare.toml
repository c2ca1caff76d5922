# ============================================================================
# ulc_spare.toml : sign-off of the top with its spare cells
# ============================================================================
include  = ["signoff/ulc.limits.toml", "signoff/ulc_top.toml"]
design   = "designs/ulc_symsat.json"

# The reference netlist is the 1.1 RTL synthesized; the layout is the spare
# cells' ECO on the routed 1.1 top.
[files]
synth = "build/ulc_symsat/synth.v"
def   = "build/ulc_spare/final.def"
gds   = "build/ulc_spare/final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The partition with its spare cells, as its own 1.2 run signed it off
[[macro]]
name   = "ulc_row"
lef    = "build/ulc_row_spare/views/ulc_row.lef"
gds    = "build/ulc_row_spare/final.gds"
lib    = { slow = "build/ulc_row_spare/views/ulc_row_slow.lib", typical = "build/ulc_row_spare/views/ulc_row_typical.lib", fast = "build/ulc_row_spare/views/ulc_row_fast.lib" }
report = "build/signoff/ulc_row_spare/report.json"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ulc_symsat/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_c*_dff"]
reason = "a spare flip-flop has its clock pin tied low and is not on the tree, but the check counts every new flip-flop as a change of the tree"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# 23 clusters of ten cells (a tie cell and nine spares), no start cell
# moved, and only the 23 tie nets routed.
[[goal]]
figure = "cells_added"
max    = 230

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 23

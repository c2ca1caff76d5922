# ============================================================================
# ulc_fullrange.toml : sign-off of the top with the release 1.3 ECO
# ============================================================================
include  = ["signoff/ulc.limits.toml", "signoff/ulc_top.toml"]
design   = "$design_file"

# The interface monitors' runs give a copy of the description with them bound
[vars]
design_file = "designs/ulc_fullrange.json"

# The reference netlist is the 1.3 RTL synthesized; the layout is the
# metal-only ECO on the routed 1.2 top.
[files]
synth = "build/ulc_fullrange/synth.v"
def   = "build/ulc_fullrange/final.def"
gds   = "build/ulc_fullrange/final.gds"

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
# Metal only: the cells of the 1.2 top stay as they are, fill included.
[frozen]
start  = "build/ulc_spare/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_c07_dff"]
reason = "the spare flip-flop that holds OPTIONS.FULL_RANGE: its clock pin leaves its tie net and joins clknet_leaf_10_clk, a leaf net of u_reg_file, so the tree gains this one sink"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# No cell added, removed, resized or moved.  34 nets routed anew: the 16
# spare outputs, the 8 tie nets of the clusters used (02, 03, 04, 06, 07,
# 08, 17, 20), and 10 start nets that gain or lose a pin (four decode and
# control nets, core reset, write data bit 0, the clock leaf, read data
# bit 0 and each half's next-state bit 15).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 34

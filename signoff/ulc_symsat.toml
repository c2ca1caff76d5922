# ============================================================================
# ulc_symsat.toml : sign-off of the top with the release 1.1 ECO
# ============================================================================
include  = ["signoff/ulc.limits.toml", "signoff/ulc_top.toml"]
design   = "designs/ulc_symsat.json"

# The reference netlist is the patched RTL synthesized; the layout is the
# ECO's, on the routed 1.0 top.
[files]
synth = "build/ulc_symsat/synth.v"
def   = "build/ulc_symsat/final.def"
gds   = "build/ulc_symsat/final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
[[macro]]
name = "ulc_row"
lef  = "build/ulc_row/views/ulc_row.lef"
gds  = "build/ulc_row/final.gds"
lib  = { slow = "build/ulc_row/views/ulc_row_slow.lib", typical = "build/ulc_row/views/ulc_row_typical.lib", fast = "build/ulc_row/views/ulc_row_fast.lib" }

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
[frozen]
start  = "build/ulc/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# Nine gates for each of I and Q (five zero detectors, two NANDs, an
# inverter and the OAI21 into bit 0), no start cell moved, and the sixteen
# next-state nets of each component with the nine gate outputs routed anew.
[[goal]]
figure = "cells_added"
max    = 18

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 50

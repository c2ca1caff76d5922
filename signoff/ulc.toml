# ============================================================================
# ulc.toml : sign-off configuration of the top
# ============================================================================
include  = ["signoff/ulc.limits.toml", "signoff/ulc_top.toml"]
design   = "$design_file"

# The interface monitors' runs give a copy of the description with them bound
[vars]
design_file = "design.json"

[files]
synth = "build/ulc/synth.v"
def   = "build/ulc/final.def"
gds   = "build/ulc/final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
[[macro]]
name = "ulc_row"
lef  = "build/ulc_row/views/ulc_row.lef"
gds  = "build/ulc_row/final.gds"
lib  = { slow = "build/ulc_row/views/ulc_row_slow.lib", typical = "build/ulc_row/views/ulc_row_typical.lib", fast = "build/ulc_row/views/ulc_row_fast.lib" }

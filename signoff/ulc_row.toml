# ============================================================================
# ulc_row.toml : sign-off configuration of the row partition
# ============================================================================
include = ["signoff/ulc_row.limits.toml", "signoff/ulc_row_common.toml"]
design  = "$design_file"

# The interface monitors' runs give a copy of the description with them bound
[vars]
design_file = "designs/ulc_row.json"

[files]
synth = "build/ulc_row/synth.v"
def   = "build/ulc_row/final.def"
gds   = "build/ulc_row/final.gds"

# ============================================================================
# ulc_row.toml : sign-off configuration of the row partition, release 2.0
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

# ----------------------------------------------------------------------------
# Goals of release 2.0
# ----------------------------------------------------------------------------
# Power on test=workload at TT.  Release 1.3 drew 45.95 mW; gating each
# weight buffer's write clock saves 5 x 2 x 1.345 pJ x 1 GHz x (1 - 0.0206)
# = 13.2 mW, so 32.8 mW is expected.  A single buffer left ungated misses.
[[goal]]
figure = "power_mw"
max    = 33.5

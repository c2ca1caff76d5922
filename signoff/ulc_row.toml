# ============================================================================
# ulc_row.toml : sign-off of the row partition, 1.0 GHz grade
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
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ulc_row_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulc_row_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Power on test=workload at TT.  Release 2.0 drew 32.71 mW (S27).  Repair for
# the 1.1 GHz grade may add 0.59 mW, 4.5% of the logic's power, so that four
# partitions at the goal leave the top 0.69 mW of its own goal for its repair.
[[goal]]
figure = "power_mw"
max    = 33.3

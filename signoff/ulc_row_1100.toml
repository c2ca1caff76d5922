# ============================================================================
# ulc_row_1100.toml : sign-off of the row partition, 1.1 GHz grade
# ============================================================================
include = ["signoff/ulc_row_1100.limits.toml", "signoff/ulc_row_common.toml"]
design  = "$design_file"

# The interface monitors' runs give a copy of the description with them bound
[vars]
design_file = "designs/ulc_row_1100.json"

# The layout of the 1.0 GHz grade
[files]
synth = "build/ulc_row/synth.v"
def   = "build/ulc_row/final.def"
gds   = "build/ulc_row/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ulc_row_func_1100.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulc_row_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Power on test=workload at TT.  Clock-driven and switching power scale by
# 1.1: 13.72 x 1.1 (weight buffers' internal) + 0.67 (their leakage and
# switching) + 5.0 (stated) + 13.26 x 1.1 (logic) + 0.04 = 35.4 mW expected.
# The repair allowance of the 1.0 GHz grade, scaled by 1.1, gives 36.0 mW.
[[goal]]
figure = "power_mw"
max    = 36.0

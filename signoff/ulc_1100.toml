# ============================================================================
# ulc_1100.toml : sign-off of the top, 1.1 GHz grade
# ============================================================================
include  = ["signoff/ulc_1100.limits.toml", "signoff/ulc_top.toml"]
design   = "$design_file"

# The interface monitors' runs give a copy of the description with them bound
[vars]
design_file = "designs/ulc_1100.json"

# The layout of the 1.0 GHz grade
[files]
synth = "build/ulc/synth.v"
def   = "build/ulc/final.def"
gds   = "build/ulc/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ulc_func_1100.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ulc_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
[[macro]]
name   = "ulc_row"
lef    = "build/ulc_row/views/ulc_row.lef"
gds    = "build/ulc_row/final.gds"
lib    = { slow = "build/ulc_row/views/ulc_row_slow.lib", typical = "build/ulc_row/views/ulc_row_typical.lib", fast = "build/ulc_row/views/ulc_row_fast.lib" }
report = "build/signoff/ulc_row_1100/report.json"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Power on test=workload at TT.  At 1.1 GHz, 4 x 35.4 + 16.0 (factor banks,
# stated) + 1.61 x 1.1 + 1.03 (their clock-driven and other power) + 7.47 x
# 1.1 (top logic) = 168.6 mW expected.  Partitions at their goal of 36.0 mW
# make 4 x 36.0 + 18.80 + 8.22 = 171.0 mW, and 171.8 mW with 0.76 mW for the
# top's repair, the 1.0 GHz grade's 0.69 mW scaled by 1.1.
[[goal]]
figure = "power_mw"
max    = 172.0

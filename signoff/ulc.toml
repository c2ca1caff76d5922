# ============================================================================
# ulc.toml : sign-off of the top, 1.0 GHz grade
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
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ulc_func.sdc"]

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
report = "build/signoff/ulc_row/report.json"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Power on test=workload at TT, with each partition at its own run's figure.
# Four partitions at their goal of 33.3 mW, 18.64 mW for the factor banks and
# 7.47 mW of the top's logic (S26) make 159.31 mW, which leaves 0.69 mW for
# the top's own repair.
[[goal]]
figure = "power_mw"
max    = 160.0

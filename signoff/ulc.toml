# ============================================================================
# ulc.toml : sign-off configuration of the top, release 2.0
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
name   = "ulc_row"
lef    = "build/ulc_row/views/ulc_row.lef"
gds    = "build/ulc_row/final.gds"
lib    = { slow = "build/ulc_row/views/ulc_row_slow.lib", typical = "build/ulc_row/views/ulc_row_typical.lib", fast = "build/ulc_row/views/ulc_row_fast.lib" }
report = "build/signoff/ulc_row/report.json"

# ----------------------------------------------------------------------------
# Goals of release 2.0
# ----------------------------------------------------------------------------
# Power on test=workload at TT, with each partition at its own run's figure.
# Four partitions at 32.8 mW, 18.6 mW for the factor banks and 7.4 mW of the
# top's logic make 157 mW expected, against 209.9 mW in release 1.3.
[[goal]]
figure = "power_mw"
max    = 160

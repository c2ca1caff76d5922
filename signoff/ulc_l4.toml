# ============================================================================
# ulc_l4.toml : sign-off of the top of L4, the four-lane product
# ============================================================================
# L4 is the RTL at ULC_LANES=4 on its own outline, a 1.0 GHz part only.
include  = ["signoff/ulc_l4.limits.toml", "signoff/ulc_top.toml"]
design   = "$design_file"

# The interface monitors' runs give a copy of the description with them bound
[vars]
design_file = "designs/ulc_l4.json"

[files]
synth = "build/ulc_l4/synth.v"
def   = "build/ulc_l4/final.def"
gds   = "build/ulc_l4/final.gds"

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
# L4's own partition, never the five-lane product's
[[macro]]
name   = "ulc_row"
lef    = "build/ulc_row_l4/views/ulc_row.lef"
gds    = "build/ulc_row_l4/final.gds"
lib    = { slow = "build/ulc_row_l4/views/ulc_row_slow.lib", typical = "build/ulc_row_l4/views/ulc_row_typical.lib", fast = "build/ulc_row_l4/views/ulc_row_fast.lib" }
report = "build/signoff/ulc_row_l4/report.json"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Power on test=workload at TT, with each partition at its own run's figure.
# Four partitions at their goal of 26.6 mW, the factor banks at 18.59 mW
# (16.0 stated and leakage, their reads at the workload's rate of 13/16), and
# the top's logic of release 3.0 (S35) by unit, at 13/16 where it follows the
# subcarrier rate (gain, psum adder, sample input, broadcast, layer outputs)
# and unchanged for the clock tree, downlink and register port: 6.17 mW.
# That makes 131.16 mW, and 0.69 mW is left for the top's repair, as in the
# five-lane product.
[[goal]]
figure = "power_mw"
max    = 132.0

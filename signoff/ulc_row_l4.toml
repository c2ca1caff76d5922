# ============================================================================
# ulc_row_l4.toml : sign-off of the row partition of L4, the four-lane product
# ============================================================================
# L4 is the RTL at ULC_LANES=4 on its own outline, a 1.0 GHz part only.  Its
# partition macro keeps the module's name, ulc_row.
include = ["signoff/ulc_row_l4.limits.toml", "signoff/ulc_row_common.toml"]
design  = "$design_file"

# The interface monitors' runs give a copy of the description with them bound
[vars]
design_file = "designs/ulc_row_l4.json"

[files]
synth = "build/ulc_row_l4/synth.v"
def   = "build/ulc_row_l4/final.def"
gds   = "build/ulc_row_l4/final.gds"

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
# Power on test=workload at TT, from release 3.0's partition at 1.0 GHz
# (32.885 mW) by unit, flattened logic split by the unit that it feeds
# (scripts/power_split.py): four weight buffers at 3.883 mW, four lanes at
# 0.782 mW of registers and 1.225 mW of logic, the clock tree's 1.518 mW
# scaled by the registers (3,088 of 3,784), and the collector, row buffer,
# expansion unit and psum ports scaled by the workload's rate (13/16), the
# collector by 4/5 lanes too.  That gives 26.17 mW; 0.43 mW (4% of the
# logic) is left for the tree and repair on the new outline.
[[goal]]
figure = "power_mw"
max    = 26.6

# ============================================================================
# ulc_row_common.toml : sign-off settings of the partition, every release
# ============================================================================
patience = 3

# ----------------------------------------------------------------------------
# Port budgets: the project's split of each boundary path with the top
# ----------------------------------------------------------------------------
# Drivers and loads stand for the top's port registers and the partition pins'
# wire to them.
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every input is registered at its pin; the top's register and the wire over
# the spine take the first 560 ps, and the core reset's tree 640 ps.
[[timing.port]]
name     = ["smp_*", "seq_*", "fbc_*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.640]

# row_id is tied at the top by a tie cell beside each pin.
[[timing.port]]
name     = ["row_id*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.100]

# The four-way adder in the top needs 620 ps of the cycle after psum_ leaves.
[[timing.port]]
name      = ["psum_*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.620]

# Scan ports take the functional budgets in func, and the shift budget of
# the top's scan ports in shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.620]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# The top's factor RAMs, for the bench that tests the partition in place
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement"

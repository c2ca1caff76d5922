# ============================================================================
# ulc_top.toml : sign-off settings of the top, every release
# ============================================================================
patience = 4

# ----------------------------------------------------------------------------
# Scan ports in func
# ----------------------------------------------------------------------------
# Scan ports also carry a budget in func, against the clock of their chain,
# so that no endpoint is left unconstrained there.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# The partition's macro follows the release, in each configuration.

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map uses write data bits 21:0 (GAIN's shift ends at bit 21); every register ignores the bits above, as the interface states"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n", "dl_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.cross_request", "u_reg_port.cross_acknowledge"]
reason = "4-phase request and acknowledge between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write_q", "u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.access_rdata_q"]
reason = "held under the request and acknowledge: address and data are stable while the synchronized request or acknowledge selects them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# The partition's modules are mutated in the partition's own configuration,
# where it is tested in place; here it stays as written.
[[mutants.keep]]
module = "ulc_row"
reason = "mutated by signoff/ulc_row.toml, which tests the partition where it stands"

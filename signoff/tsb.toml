# ---------------------------------------------------------------------------
# tsb.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/tsb.limits.toml"
design  = "design.json"

[files]
synth = "build/tsb/results/1_2_yosys.v"
odb   = "build/tsb/results/6_final.odb"
gds   = "build/tsb/results/6_final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tsb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsb.shift.sdc"]

# ===========================================================================
# Ports the specification gives no budget
# ===========================================================================
# Clocks and resets are driven by the same buffer as the data ports.
[[timing.port]]
name    = "clk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "cfg_clk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "rst_n"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "cfg_rst_n"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "scan_*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift mode every port is held to the scan budget of 2.0 ns.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ===========================================================================
# Crossings
# ===========================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "both resets are asserted at the pins and released through two-stage synchronizers in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in scan shift both resets are held inactive by the tester and the chains carry no reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.port_req", "u_config.core_ack"]
reason = "four-phase request and acknowledge of the configuration port"

[[crossing]]
scheme = "qualified"
from   = ["u_config.port_write", "u_config.port_addr", "u_config.port_wdata", "u_config.core_rdata"]
reason = "request fields and read data are held while the request or the acknowledge crosses"

# ===========================================================================
# Scan, slices and macros
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and chained by location after global placement"

[[macro]]
name = "tsb_slice"
lef  = "build/tsb_slice/abstract/tsb_slice.lef"
gds  = "build/tsb_slice/results/6_final.gds"
lib  = { slow = "build/tsb_slice/abstract/tsb_slice_slow.lib", typical = "build/tsb_slice/abstract/tsb_slice_typical.lib", fast = "build/tsb_slice/abstract/tsb_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

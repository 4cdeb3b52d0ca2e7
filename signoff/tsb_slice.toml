# ---------------------------------------------------------------------------
# tsb_slice.toml  Sign-off configuration of one slice
# ---------------------------------------------------------------------------
include = "signoff/tsb_slice.limits.toml"
design  = "designs/tsb_slice.json"

[files]
synth = "build/tsb_slice/results/1_2_yosys.v"
odb   = "build/tsb_slice/results/6_final.odb"
gds   = "build/tsb_slice/results/6_final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tsb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsb_slice.shift.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================
# Derived in the specification from both levels' clock latency: the slice
# keeps 300 ps behind an input and 250 ps ahead of an output.
[[timing.port]]
name      = "*"
input_ns  = [0.035, 0.100]
output_ns = [0.020, 0.694]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
against   = "mean"

[[timing.port]]
name     = "rst_n"
input_ns = [0.035, 0.434]

[[timing.port]]
name     = "load_*"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "store_*"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "drain_grant"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "drain_done*"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "forward_enable"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "drain_enable"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "flush"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "watermark*"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "age_limit*"
input_ns = [0.035, 0.734]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.035, 0.734]

# ===========================================================================
# Scan and macros
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and chained by location after global placement"

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

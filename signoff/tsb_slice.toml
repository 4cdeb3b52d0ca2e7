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

# ===========================================================================
# Power sources
# ===========================================================================
# The top's M8 straps cross the slice's M5 straps every 6.48 um per net, VDD
# at slice y = 1.62 + 6.48 k um and VSS at 4.86 + 6.48 k um, and its via
# stacks land only there. The list below is printed from the final database
# by flow/scripts/slice_final_landings.py.
[power]
sources.VDD = [
  ["M5", 3.972, 1.62], ["M5", 3.972, 8.10], ["M5", 3.972, 14.58], ["M5", 3.972, 21.06], ["M5", 3.972, 27.54], ["M5", 3.972, 34.02], ["M5", 3.972, 40.50], ["M5", 3.972, 46.98], ["M5", 3.972, 53.46], ["M5", 3.972, 59.94], ["M5", 3.972, 66.42], ["M5", 3.972, 72.90],
  ["M5", 9.372, 1.62], ["M5", 9.372, 8.10], ["M5", 9.372, 14.58], ["M5", 9.372, 21.06], ["M5", 9.372, 27.54], ["M5", 9.372, 34.02], ["M5", 9.372, 40.50], ["M5", 9.372, 46.98], ["M5", 9.372, 53.46], ["M5", 9.372, 59.94], ["M5", 9.372, 66.42], ["M5", 9.372, 72.90],
  ["M5", 14.772, 1.62], ["M5", 14.772, 8.10], ["M5", 14.772, 14.58], ["M5", 14.772, 21.06], ["M5", 14.772, 27.54], ["M5", 14.772, 34.02], ["M5", 14.772, 40.50], ["M5", 14.772, 46.98], ["M5", 14.772, 53.46], ["M5", 14.772, 59.94], ["M5", 14.772, 66.42], ["M5", 14.772, 72.90],
  ["M5", 20.172, 1.62], ["M5", 20.172, 8.10], ["M5", 20.172, 14.58], ["M5", 20.172, 21.06], ["M5", 20.172, 27.54], ["M5", 20.172, 34.02], ["M5", 20.172, 40.50], ["M5", 20.172, 46.98], ["M5", 20.172, 53.46], ["M5", 20.172, 59.94], ["M5", 20.172, 66.42], ["M5", 20.172, 72.90],
  ["M5", 25.572, 1.62], ["M5", 25.572, 8.10], ["M5", 25.572, 14.58], ["M5", 25.572, 21.06], ["M5", 25.572, 27.54], ["M5", 25.572, 34.02], ["M5", 25.572, 40.50], ["M5", 25.572, 46.98], ["M5", 25.572, 53.46], ["M5", 25.572, 59.94], ["M5", 25.572, 66.42], ["M5", 25.572, 72.90],
  ["M5", 30.972, 1.62], ["M5", 30.972, 8.10], ["M5", 30.972, 14.58], ["M5", 30.972, 21.06], ["M5", 30.972, 27.54], ["M5", 30.972, 34.02], ["M5", 30.972, 40.50], ["M5", 30.972, 46.98], ["M5", 30.972, 53.46], ["M5", 30.972, 59.94], ["M5", 30.972, 66.42], ["M5", 30.972, 72.90],
  ["M5", 36.372, 1.62], ["M5", 36.372, 8.10], ["M5", 36.372, 14.58], ["M5", 36.372, 21.06], ["M5", 36.372, 27.54], ["M5", 36.372, 34.02], ["M5", 36.372, 40.50], ["M5", 36.372, 46.98], ["M5", 36.372, 53.46], ["M5", 36.372, 59.94], ["M5", 36.372, 66.42], ["M5", 36.372, 72.90],
  ["M5", 41.772, 1.62], ["M5", 41.772, 8.10], ["M5", 41.772, 14.58], ["M5", 41.772, 21.06], ["M5", 41.772, 27.54], ["M5", 41.772, 34.02], ["M5", 41.772, 40.50], ["M5", 41.772, 46.98], ["M5", 41.772, 53.46], ["M5", 41.772, 59.94], ["M5", 41.772, 66.42], ["M5", 41.772, 72.90],
  ["M5", 47.172, 1.62], ["M5", 47.172, 8.10], ["M5", 47.172, 14.58], ["M5", 47.172, 21.06], ["M5", 47.172, 27.54], ["M5", 47.172, 34.02], ["M5", 47.172, 40.50], ["M5", 47.172, 46.98], ["M5", 47.172, 53.46], ["M5", 47.172, 59.94], ["M5", 47.172, 66.42], ["M5", 47.172, 72.90],
  ["M5", 52.572, 1.62], ["M5", 52.572, 8.10], ["M5", 52.572, 14.58], ["M5", 52.572, 21.06], ["M5", 52.572, 27.54], ["M5", 52.572, 34.02], ["M5", 52.572, 40.50], ["M5", 52.572, 46.98], ["M5", 52.572, 53.46], ["M5", 52.572, 59.94], ["M5", 52.572, 66.42], ["M5", 52.572, 72.90],
  ["M5", 57.972, 1.62], ["M5", 57.972, 8.10], ["M5", 57.972, 14.58], ["M5", 57.972, 21.06], ["M5", 57.972, 27.54], ["M5", 57.972, 34.02], ["M5", 57.972, 40.50], ["M5", 57.972, 46.98], ["M5", 57.972, 53.46], ["M5", 57.972, 59.94], ["M5", 57.972, 66.42], ["M5", 57.972, 72.90],
  ["M5", 63.372, 1.62], ["M5", 63.372, 8.10], ["M5", 63.372, 14.58], ["M5", 63.372, 21.06], ["M5", 63.372, 27.54], ["M5", 63.372, 34.02], ["M5", 63.372, 40.50], ["M5", 63.372, 46.98], ["M5", 63.372, 53.46], ["M5", 63.372, 59.94], ["M5", 63.372, 66.42], ["M5", 63.372, 72.90],
  ["M5", 68.772, 1.62], ["M5", 68.772, 8.10], ["M5", 68.772, 14.58], ["M5", 68.772, 21.06], ["M5", 68.772, 27.54], ["M5", 68.772, 34.02], ["M5", 68.772, 40.50], ["M5", 68.772, 46.98], ["M5", 68.772, 53.46], ["M5", 68.772, 59.94], ["M5", 68.772, 66.42], ["M5", 68.772, 72.90],
  ["M5", 74.172, 1.62], ["M5", 74.172, 8.10], ["M5", 74.172, 14.58], ["M5", 74.172, 21.06], ["M5", 74.172, 27.54], ["M5", 74.172, 34.02], ["M5", 74.172, 40.50], ["M5", 74.172, 46.98], ["M5", 74.172, 53.46], ["M5", 74.172, 59.94], ["M5", 74.172, 66.42], ["M5", 74.172, 72.90],
  ["M5", 79.572, 1.62], ["M5", 79.572, 8.10], ["M5", 79.572, 14.58], ["M5", 79.572, 21.06], ["M5", 79.572, 27.54], ["M5", 79.572, 34.02], ["M5", 79.572, 40.50], ["M5", 79.572, 46.98], ["M5", 79.572, 53.46], ["M5", 79.572, 59.94], ["M5", 79.572, 66.42], ["M5", 79.572, 72.90],
  ["M5", 84.972, 1.62], ["M5", 84.972, 8.10], ["M5", 84.972, 14.58], ["M5", 84.972, 21.06], ["M5", 84.972, 27.54], ["M5", 84.972, 34.02], ["M5", 84.972, 40.50], ["M5", 84.972, 46.98], ["M5", 84.972, 53.46], ["M5", 84.972, 59.94], ["M5", 84.972, 66.42], ["M5", 84.972, 72.90],
  ["M5", 90.372, 1.62], ["M5", 90.372, 8.10], ["M5", 90.372, 14.58], ["M5", 90.372, 21.06], ["M5", 90.372, 27.54], ["M5", 90.372, 34.02], ["M5", 90.372, 40.50], ["M5", 90.372, 46.98], ["M5", 90.372, 53.46], ["M5", 90.372, 59.94], ["M5", 90.372, 66.42], ["M5", 90.372, 72.90],
  ["M5", 95.772, 1.62], ["M5", 95.772, 8.10], ["M5", 95.772, 14.58], ["M5", 95.772, 21.06], ["M5", 95.772, 27.54], ["M5", 95.772, 34.02], ["M5", 95.772, 40.50], ["M5", 95.772, 46.98], ["M5", 95.772, 53.46], ["M5", 95.772, 59.94], ["M5", 95.772, 66.42], ["M5", 95.772, 72.90],
  ["M5", 101.172, 1.62], ["M5", 101.172, 8.10], ["M5", 101.172, 14.58], ["M5", 101.172, 21.06], ["M5", 101.172, 27.54], ["M5", 101.172, 34.02], ["M5", 101.172, 40.50], ["M5", 101.172, 46.98], ["M5", 101.172, 53.46], ["M5", 101.172, 59.94], ["M5", 101.172, 66.42], ["M5", 101.172, 72.90],
  ["M5", 106.572, 1.62], ["M5", 106.572, 8.10], ["M5", 106.572, 14.58], ["M5", 106.572, 21.06], ["M5", 106.572, 27.54], ["M5", 106.572, 34.02], ["M5", 106.572, 40.50], ["M5", 106.572, 46.98], ["M5", 106.572, 53.46], ["M5", 106.572, 59.94], ["M5", 106.572, 66.42], ["M5", 106.572, 72.90],
  ["M5", 111.972, 1.62], ["M5", 111.972, 8.10], ["M5", 111.972, 14.58], ["M5", 111.972, 21.06], ["M5", 111.972, 27.54], ["M5", 111.972, 34.02], ["M5", 111.972, 40.50], ["M5", 111.972, 46.98], ["M5", 111.972, 53.46], ["M5", 111.972, 59.94], ["M5", 111.972, 66.42], ["M5", 111.972, 72.90],
  ["M5", 117.372, 1.62], ["M5", 117.372, 8.10], ["M5", 117.372, 14.58], ["M5", 117.372, 21.06], ["M5", 117.372, 27.54], ["M5", 117.372, 34.02], ["M5", 117.372, 40.50], ["M5", 117.372, 46.98], ["M5", 117.372, 53.46], ["M5", 117.372, 59.94], ["M5", 117.372, 66.42], ["M5", 117.372, 72.90],
  ["M5", 122.772, 1.62], ["M5", 122.772, 8.10], ["M5", 122.772, 14.58], ["M5", 122.772, 21.06], ["M5", 122.772, 27.54], ["M5", 122.772, 34.02], ["M5", 122.772, 40.50], ["M5", 122.772, 46.98], ["M5", 122.772, 53.46], ["M5", 122.772, 59.94], ["M5", 122.772, 66.42], ["M5", 122.772, 72.90],
  ["M5", 128.172, 1.62], ["M5", 128.172, 8.10], ["M5", 128.172, 14.58], ["M5", 128.172, 21.06], ["M5", 128.172, 27.54], ["M5", 128.172, 34.02], ["M5", 128.172, 40.50], ["M5", 128.172, 46.98], ["M5", 128.172, 53.46], ["M5", 128.172, 59.94], ["M5", 128.172, 66.42], ["M5", 128.172, 72.90],
  ["M5", 133.572, 1.62], ["M5", 133.572, 8.10], ["M5", 133.572, 14.58], ["M5", 133.572, 21.06], ["M5", 133.572, 27.54], ["M5", 133.572, 34.02], ["M5", 133.572, 40.50], ["M5", 133.572, 46.98], ["M5", 133.572, 53.46], ["M5", 133.572, 59.94], ["M5", 133.572, 66.42], ["M5", 133.572, 72.90],
  ["M5", 138.972, 1.62], ["M5", 138.972, 8.10], ["M5", 138.972, 14.58], ["M5", 138.972, 21.06], ["M5", 138.972, 27.54], ["M5", 138.972, 34.02], ["M5", 138.972, 40.50], ["M5", 138.972, 46.98], ["M5", 138.972, 53.46], ["M5", 138.972, 59.94], ["M5", 138.972, 66.42], ["M5", 138.972, 72.90],
]
sources.VSS = [
  ["M5", 3.780, 4.86], ["M5", 3.780, 11.34], ["M5", 3.780, 17.82], ["M5", 3.780, 24.30], ["M5", 3.780, 30.78], ["M5", 3.780, 37.26], ["M5", 3.780, 43.74], ["M5", 3.780, 50.22], ["M5", 3.780, 56.70], ["M5", 3.780, 63.18], ["M5", 3.780, 69.66],
  ["M5", 9.180, 4.86], ["M5", 9.180, 11.34], ["M5", 9.180, 17.82], ["M5", 9.180, 24.30], ["M5", 9.180, 30.78], ["M5", 9.180, 37.26], ["M5", 9.180, 43.74], ["M5", 9.180, 50.22], ["M5", 9.180, 56.70], ["M5", 9.180, 63.18], ["M5", 9.180, 69.66],
  ["M5", 14.580, 4.86], ["M5", 14.580, 11.34], ["M5", 14.580, 17.82], ["M5", 14.580, 24.30], ["M5", 14.580, 30.78], ["M5", 14.580, 37.26], ["M5", 14.580, 43.74], ["M5", 14.580, 50.22], ["M5", 14.580, 56.70], ["M5", 14.580, 63.18], ["M5", 14.580, 69.66],
  ["M5", 19.980, 4.86], ["M5", 19.980, 11.34], ["M5", 19.980, 17.82], ["M5", 19.980, 24.30], ["M5", 19.980, 30.78], ["M5", 19.980, 37.26], ["M5", 19.980, 43.74], ["M5", 19.980, 50.22], ["M5", 19.980, 56.70], ["M5", 19.980, 63.18], ["M5", 19.980, 69.66],
  ["M5", 25.380, 4.86], ["M5", 25.380, 11.34], ["M5", 25.380, 17.82], ["M5", 25.380, 24.30], ["M5", 25.380, 30.78], ["M5", 25.380, 37.26], ["M5", 25.380, 43.74], ["M5", 25.380, 50.22], ["M5", 25.380, 56.70], ["M5", 25.380, 63.18], ["M5", 25.380, 69.66],
  ["M5", 30.780, 4.86], ["M5", 30.780, 11.34], ["M5", 30.780, 17.82], ["M5", 30.780, 24.30], ["M5", 30.780, 30.78], ["M5", 30.780, 37.26], ["M5", 30.780, 43.74], ["M5", 30.780, 50.22], ["M5", 30.780, 56.70], ["M5", 30.780, 63.18], ["M5", 30.780, 69.66],
  ["M5", 36.180, 4.86], ["M5", 36.180, 11.34], ["M5", 36.180, 17.82], ["M5", 36.180, 24.30], ["M5", 36.180, 30.78], ["M5", 36.180, 37.26], ["M5", 36.180, 43.74], ["M5", 36.180, 50.22], ["M5", 36.180, 56.70], ["M5", 36.180, 63.18], ["M5", 36.180, 69.66],
  ["M5", 41.580, 4.86], ["M5", 41.580, 11.34], ["M5", 41.580, 17.82], ["M5", 41.580, 24.30], ["M5", 41.580, 30.78], ["M5", 41.580, 37.26], ["M5", 41.580, 43.74], ["M5", 41.580, 50.22], ["M5", 41.580, 56.70], ["M5", 41.580, 63.18], ["M5", 41.580, 69.66],
  ["M5", 46.980, 4.86], ["M5", 46.980, 11.34], ["M5", 46.980, 17.82], ["M5", 46.980, 24.30], ["M5", 46.980, 30.78], ["M5", 46.980, 37.26], ["M5", 46.980, 43.74], ["M5", 46.980, 50.22], ["M5", 46.980, 56.70], ["M5", 46.980, 63.18], ["M5", 46.980, 69.66],
  ["M5", 52.380, 4.86], ["M5", 52.380, 11.34], ["M5", 52.380, 17.82], ["M5", 52.380, 24.30], ["M5", 52.380, 30.78], ["M5", 52.380, 37.26], ["M5", 52.380, 43.74], ["M5", 52.380, 50.22], ["M5", 52.380, 56.70], ["M5", 52.380, 63.18], ["M5", 52.380, 69.66],
  ["M5", 57.780, 4.86], ["M5", 57.780, 11.34], ["M5", 57.780, 17.82], ["M5", 57.780, 24.30], ["M5", 57.780, 30.78], ["M5", 57.780, 37.26], ["M5", 57.780, 43.74], ["M5", 57.780, 50.22], ["M5", 57.780, 56.70], ["M5", 57.780, 63.18], ["M5", 57.780, 69.66],
  ["M5", 63.180, 4.86], ["M5", 63.180, 11.34], ["M5", 63.180, 17.82], ["M5", 63.180, 24.30], ["M5", 63.180, 30.78], ["M5", 63.180, 37.26], ["M5", 63.180, 43.74], ["M5", 63.180, 50.22], ["M5", 63.180, 56.70], ["M5", 63.180, 63.18], ["M5", 63.180, 69.66],
  ["M5", 68.580, 4.86], ["M5", 68.580, 11.34], ["M5", 68.580, 17.82], ["M5", 68.580, 24.30], ["M5", 68.580, 30.78], ["M5", 68.580, 37.26], ["M5", 68.580, 43.74], ["M5", 68.580, 50.22], ["M5", 68.580, 56.70], ["M5", 68.580, 63.18], ["M5", 68.580, 69.66],
  ["M5", 73.980, 4.86], ["M5", 73.980, 11.34], ["M5", 73.980, 17.82], ["M5", 73.980, 24.30], ["M5", 73.980, 30.78], ["M5", 73.980, 37.26], ["M5", 73.980, 43.74], ["M5", 73.980, 50.22], ["M5", 73.980, 56.70], ["M5", 73.980, 63.18], ["M5", 73.980, 69.66],
  ["M5", 79.380, 4.86], ["M5", 79.380, 11.34], ["M5", 79.380, 17.82], ["M5", 79.380, 24.30], ["M5", 79.380, 30.78], ["M5", 79.380, 37.26], ["M5", 79.380, 43.74], ["M5", 79.380, 50.22], ["M5", 79.380, 56.70], ["M5", 79.380, 63.18], ["M5", 79.380, 69.66],
  ["M5", 84.780, 4.86], ["M5", 84.780, 11.34], ["M5", 84.780, 17.82], ["M5", 84.780, 24.30], ["M5", 84.780, 30.78], ["M5", 84.780, 37.26], ["M5", 84.780, 43.74], ["M5", 84.780, 50.22], ["M5", 84.780, 56.70], ["M5", 84.780, 63.18], ["M5", 84.780, 69.66],
  ["M5", 90.180, 4.86], ["M5", 90.180, 11.34], ["M5", 90.180, 17.82], ["M5", 90.180, 24.30], ["M5", 90.180, 30.78], ["M5", 90.180, 37.26], ["M5", 90.180, 43.74], ["M5", 90.180, 50.22], ["M5", 90.180, 56.70], ["M5", 90.180, 63.18], ["M5", 90.180, 69.66],
  ["M5", 95.580, 4.86], ["M5", 95.580, 11.34], ["M5", 95.580, 17.82], ["M5", 95.580, 24.30], ["M5", 95.580, 30.78], ["M5", 95.580, 37.26], ["M5", 95.580, 43.74], ["M5", 95.580, 50.22], ["M5", 95.580, 56.70], ["M5", 95.580, 63.18], ["M5", 95.580, 69.66],
  ["M5", 100.980, 4.86], ["M5", 100.980, 11.34], ["M5", 100.980, 17.82], ["M5", 100.980, 24.30], ["M5", 100.980, 30.78], ["M5", 100.980, 37.26], ["M5", 100.980, 43.74], ["M5", 100.980, 50.22], ["M5", 100.980, 56.70], ["M5", 100.980, 63.18], ["M5", 100.980, 69.66],
  ["M5", 106.380, 4.86], ["M5", 106.380, 11.34], ["M5", 106.380, 17.82], ["M5", 106.380, 24.30], ["M5", 106.380, 30.78], ["M5", 106.380, 37.26], ["M5", 106.380, 43.74], ["M5", 106.380, 50.22], ["M5", 106.380, 56.70], ["M5", 106.380, 63.18], ["M5", 106.380, 69.66],
  ["M5", 111.780, 4.86], ["M5", 111.780, 11.34], ["M5", 111.780, 17.82], ["M5", 111.780, 24.30], ["M5", 111.780, 30.78], ["M5", 111.780, 37.26], ["M5", 111.780, 43.74], ["M5", 111.780, 50.22], ["M5", 111.780, 56.70], ["M5", 111.780, 63.18], ["M5", 111.780, 69.66],
  ["M5", 117.180, 4.86], ["M5", 117.180, 11.34], ["M5", 117.180, 17.82], ["M5", 117.180, 24.30], ["M5", 117.180, 30.78], ["M5", 117.180, 37.26], ["M5", 117.180, 43.74], ["M5", 117.180, 50.22], ["M5", 117.180, 56.70], ["M5", 117.180, 63.18], ["M5", 117.180, 69.66],
  ["M5", 122.580, 4.86], ["M5", 122.580, 11.34], ["M5", 122.580, 17.82], ["M5", 122.580, 24.30], ["M5", 122.580, 30.78], ["M5", 122.580, 37.26], ["M5", 122.580, 43.74], ["M5", 122.580, 50.22], ["M5", 122.580, 56.70], ["M5", 122.580, 63.18], ["M5", 122.580, 69.66],
  ["M5", 127.980, 4.86], ["M5", 127.980, 11.34], ["M5", 127.980, 17.82], ["M5", 127.980, 24.30], ["M5", 127.980, 30.78], ["M5", 127.980, 37.26], ["M5", 127.980, 43.74], ["M5", 127.980, 50.22], ["M5", 127.980, 56.70], ["M5", 127.980, 63.18], ["M5", 127.980, 69.66],
  ["M5", 133.380, 4.86], ["M5", 133.380, 11.34], ["M5", 133.380, 17.82], ["M5", 133.380, 24.30], ["M5", 133.380, 30.78], ["M5", 133.380, 37.26], ["M5", 133.380, 43.74], ["M5", 133.380, 50.22], ["M5", 133.380, 56.70], ["M5", 133.380, 63.18], ["M5", 133.380, 69.66],
  ["M5", 138.780, 4.86], ["M5", 138.780, 11.34], ["M5", 138.780, 17.82], ["M5", 138.780, 24.30], ["M5", 138.780, 30.78], ["M5", 138.780, 37.26], ["M5", 138.780, 43.74], ["M5", 138.780, 50.22], ["M5", 138.780, 56.70], ["M5", 138.780, 63.18], ["M5", 138.780, 69.66],
]

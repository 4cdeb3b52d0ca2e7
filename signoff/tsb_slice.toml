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
# The top's M8 straps cross every slice at the same heights, VDD at
# y = 4.216 + 6.48 k um and VSS at 7.456 + 6.48 k um, and its via stacks land
# only where they meet the slice's M5 straps. The list below is printed from
# the final slice and the top's floorplan by flow/scripts/slice_final_landings.py.
[power]
sources.VDD = [
  ["M5", 3.972, 4.216], ["M5", 3.972, 10.696], ["M5", 3.972, 17.176], ["M5", 3.972, 23.656], ["M5", 3.972, 30.136], ["M5", 3.972, 36.616], ["M5", 3.972, 43.096], ["M5", 3.972, 49.576], ["M5", 3.972, 56.056], ["M5", 3.972, 62.536], ["M5", 3.972, 69.016], ["M5", 3.972, 75.496], ["M5", 3.972, 81.976], ["M5", 3.972, 88.456], ["M5", 3.972, 94.936], ["M5", 3.972, 101.416], ["M5", 3.972, 107.896], ["M5", 3.972, 114.376], ["M5", 3.972, 120.856], ["M5", 3.972, 127.336], ["M5", 3.972, 133.816], ["M5", 3.972, 140.296],
  ["M5", 9.372, 4.216], ["M5", 9.372, 10.696], ["M5", 9.372, 17.176], ["M5", 9.372, 23.656], ["M5", 9.372, 30.136], ["M5", 9.372, 36.616], ["M5", 9.372, 43.096], ["M5", 9.372, 49.576], ["M5", 9.372, 56.056], ["M5", 9.372, 62.536], ["M5", 9.372, 69.016], ["M5", 9.372, 75.496], ["M5", 9.372, 81.976], ["M5", 9.372, 88.456], ["M5", 9.372, 94.936], ["M5", 9.372, 101.416], ["M5", 9.372, 107.896], ["M5", 9.372, 114.376], ["M5", 9.372, 120.856], ["M5", 9.372, 127.336], ["M5", 9.372, 133.816], ["M5", 9.372, 140.296],
  ["M5", 14.772, 4.216], ["M5", 14.772, 10.696], ["M5", 14.772, 17.176], ["M5", 14.772, 23.656], ["M5", 14.772, 30.136], ["M5", 14.772, 36.616], ["M5", 14.772, 43.096], ["M5", 14.772, 49.576], ["M5", 14.772, 56.056], ["M5", 14.772, 62.536], ["M5", 14.772, 69.016], ["M5", 14.772, 75.496], ["M5", 14.772, 81.976], ["M5", 14.772, 88.456], ["M5", 14.772, 94.936], ["M5", 14.772, 101.416], ["M5", 14.772, 107.896], ["M5", 14.772, 114.376], ["M5", 14.772, 120.856], ["M5", 14.772, 127.336], ["M5", 14.772, 133.816], ["M5", 14.772, 140.296],
  ["M5", 17.472, 4.216], ["M5", 17.472, 10.696], ["M5", 17.472, 17.176], ["M5", 17.472, 23.656], ["M5", 17.472, 30.136], ["M5", 17.472, 36.616], ["M5", 17.472, 43.096], ["M5", 17.472, 49.576], ["M5", 17.472, 56.056], ["M5", 17.472, 62.536], ["M5", 17.472, 69.016], ["M5", 17.472, 75.496], ["M5", 17.472, 81.976], ["M5", 17.472, 88.456], ["M5", 17.472, 94.936], ["M5", 17.472, 101.416], ["M5", 17.472, 107.896], ["M5", 17.472, 114.376], ["M5", 17.472, 120.856], ["M5", 17.472, 127.336], ["M5", 17.472, 133.816], ["M5", 17.472, 140.296],
  ["M5", 20.172, 4.216], ["M5", 20.172, 10.696], ["M5", 20.172, 17.176], ["M5", 20.172, 23.656], ["M5", 20.172, 30.136], ["M5", 20.172, 36.616], ["M5", 20.172, 43.096], ["M5", 20.172, 49.576], ["M5", 20.172, 56.056], ["M5", 20.172, 62.536], ["M5", 20.172, 69.016], ["M5", 20.172, 75.496], ["M5", 20.172, 81.976], ["M5", 20.172, 88.456], ["M5", 20.172, 94.936], ["M5", 20.172, 101.416], ["M5", 20.172, 107.896], ["M5", 20.172, 114.376], ["M5", 20.172, 120.856], ["M5", 20.172, 127.336], ["M5", 20.172, 133.816], ["M5", 20.172, 140.296],
  ["M5", 22.872, 4.216], ["M5", 22.872, 10.696], ["M5", 22.872, 17.176], ["M5", 22.872, 23.656], ["M5", 22.872, 30.136], ["M5", 22.872, 36.616], ["M5", 22.872, 43.096], ["M5", 22.872, 49.576], ["M5", 22.872, 56.056], ["M5", 22.872, 62.536], ["M5", 22.872, 69.016], ["M5", 22.872, 75.496], ["M5", 22.872, 81.976], ["M5", 22.872, 88.456], ["M5", 22.872, 94.936], ["M5", 22.872, 101.416], ["M5", 22.872, 107.896], ["M5", 22.872, 114.376], ["M5", 22.872, 120.856], ["M5", 22.872, 127.336], ["M5", 22.872, 133.816], ["M5", 22.872, 140.296],
  ["M5", 25.572, 4.216], ["M5", 25.572, 10.696], ["M5", 25.572, 17.176], ["M5", 25.572, 23.656], ["M5", 25.572, 30.136], ["M5", 25.572, 36.616], ["M5", 25.572, 43.096], ["M5", 25.572, 49.576], ["M5", 25.572, 56.056], ["M5", 25.572, 62.536], ["M5", 25.572, 69.016], ["M5", 25.572, 75.496], ["M5", 25.572, 81.976], ["M5", 25.572, 88.456], ["M5", 25.572, 94.936], ["M5", 25.572, 101.416], ["M5", 25.572, 107.896], ["M5", 25.572, 114.376], ["M5", 25.572, 120.856], ["M5", 25.572, 127.336], ["M5", 25.572, 133.816], ["M5", 25.572, 140.296],
  ["M5", 30.972, 4.216], ["M5", 30.972, 10.696], ["M5", 30.972, 17.176], ["M5", 30.972, 23.656], ["M5", 30.972, 30.136], ["M5", 30.972, 36.616], ["M5", 30.972, 43.096], ["M5", 30.972, 49.576], ["M5", 30.972, 56.056], ["M5", 30.972, 62.536], ["M5", 30.972, 69.016], ["M5", 30.972, 75.496], ["M5", 30.972, 81.976], ["M5", 30.972, 88.456], ["M5", 30.972, 94.936], ["M5", 30.972, 101.416], ["M5", 30.972, 107.896], ["M5", 30.972, 114.376], ["M5", 30.972, 120.856], ["M5", 30.972, 127.336], ["M5", 30.972, 133.816], ["M5", 30.972, 140.296],
  ["M5", 33.672, 4.216], ["M5", 33.672, 10.696], ["M5", 33.672, 17.176], ["M5", 33.672, 23.656], ["M5", 33.672, 30.136], ["M5", 33.672, 36.616], ["M5", 33.672, 43.096], ["M5", 33.672, 49.576], ["M5", 33.672, 56.056], ["M5", 33.672, 62.536], ["M5", 33.672, 69.016], ["M5", 33.672, 75.496], ["M5", 33.672, 81.976], ["M5", 33.672, 88.456], ["M5", 33.672, 94.936], ["M5", 33.672, 101.416], ["M5", 33.672, 107.896], ["M5", 33.672, 114.376], ["M5", 33.672, 120.856], ["M5", 33.672, 127.336], ["M5", 33.672, 133.816], ["M5", 33.672, 140.296],
  ["M5", 36.372, 4.216], ["M5", 36.372, 10.696], ["M5", 36.372, 17.176], ["M5", 36.372, 23.656], ["M5", 36.372, 30.136], ["M5", 36.372, 36.616], ["M5", 36.372, 43.096], ["M5", 36.372, 49.576], ["M5", 36.372, 56.056], ["M5", 36.372, 62.536], ["M5", 36.372, 69.016], ["M5", 36.372, 75.496], ["M5", 36.372, 81.976], ["M5", 36.372, 88.456], ["M5", 36.372, 94.936], ["M5", 36.372, 101.416], ["M5", 36.372, 107.896], ["M5", 36.372, 114.376], ["M5", 36.372, 120.856], ["M5", 36.372, 127.336], ["M5", 36.372, 133.816], ["M5", 36.372, 140.296],
  ["M5", 39.072, 4.216], ["M5", 39.072, 10.696], ["M5", 39.072, 17.176], ["M5", 39.072, 23.656], ["M5", 39.072, 30.136], ["M5", 39.072, 36.616], ["M5", 39.072, 43.096], ["M5", 39.072, 49.576], ["M5", 39.072, 56.056], ["M5", 39.072, 62.536], ["M5", 39.072, 69.016], ["M5", 39.072, 75.496], ["M5", 39.072, 81.976], ["M5", 39.072, 88.456], ["M5", 39.072, 94.936], ["M5", 39.072, 101.416], ["M5", 39.072, 107.896], ["M5", 39.072, 114.376], ["M5", 39.072, 120.856], ["M5", 39.072, 127.336], ["M5", 39.072, 133.816], ["M5", 39.072, 140.296],
  ["M5", 41.772, 4.216], ["M5", 41.772, 10.696], ["M5", 41.772, 17.176], ["M5", 41.772, 23.656], ["M5", 41.772, 30.136], ["M5", 41.772, 36.616], ["M5", 41.772, 43.096], ["M5", 41.772, 49.576], ["M5", 41.772, 56.056], ["M5", 41.772, 62.536], ["M5", 41.772, 69.016], ["M5", 41.772, 75.496], ["M5", 41.772, 81.976], ["M5", 41.772, 88.456], ["M5", 41.772, 94.936], ["M5", 41.772, 101.416], ["M5", 41.772, 107.896], ["M5", 41.772, 114.376], ["M5", 41.772, 120.856], ["M5", 41.772, 127.336], ["M5", 41.772, 133.816], ["M5", 41.772, 140.296],
  ["M5", 47.172, 4.216], ["M5", 47.172, 10.696], ["M5", 47.172, 17.176], ["M5", 47.172, 23.656], ["M5", 47.172, 30.136], ["M5", 47.172, 36.616], ["M5", 47.172, 43.096], ["M5", 47.172, 49.576], ["M5", 47.172, 56.056], ["M5", 47.172, 62.536], ["M5", 47.172, 69.016], ["M5", 47.172, 75.496], ["M5", 47.172, 81.976], ["M5", 47.172, 88.456], ["M5", 47.172, 94.936], ["M5", 47.172, 101.416], ["M5", 47.172, 107.896], ["M5", 47.172, 114.376], ["M5", 47.172, 120.856], ["M5", 47.172, 127.336], ["M5", 47.172, 133.816], ["M5", 47.172, 140.296],
  ["M5", 49.872, 4.216], ["M5", 49.872, 10.696], ["M5", 49.872, 17.176], ["M5", 49.872, 23.656], ["M5", 49.872, 30.136], ["M5", 49.872, 36.616], ["M5", 49.872, 43.096], ["M5", 49.872, 49.576], ["M5", 49.872, 56.056], ["M5", 49.872, 62.536], ["M5", 49.872, 69.016], ["M5", 49.872, 75.496], ["M5", 49.872, 81.976], ["M5", 49.872, 88.456], ["M5", 49.872, 94.936], ["M5", 49.872, 101.416], ["M5", 49.872, 107.896], ["M5", 49.872, 114.376], ["M5", 49.872, 120.856], ["M5", 49.872, 127.336], ["M5", 49.872, 133.816], ["M5", 49.872, 140.296],
  ["M5", 52.572, 4.216], ["M5", 52.572, 10.696], ["M5", 52.572, 17.176], ["M5", 52.572, 23.656], ["M5", 52.572, 30.136], ["M5", 52.572, 36.616], ["M5", 52.572, 43.096], ["M5", 52.572, 49.576], ["M5", 52.572, 56.056], ["M5", 52.572, 62.536], ["M5", 52.572, 69.016], ["M5", 52.572, 75.496], ["M5", 52.572, 81.976], ["M5", 52.572, 88.456], ["M5", 52.572, 94.936], ["M5", 52.572, 101.416], ["M5", 52.572, 107.896], ["M5", 52.572, 114.376], ["M5", 52.572, 120.856], ["M5", 52.572, 127.336], ["M5", 52.572, 133.816], ["M5", 52.572, 140.296],
  ["M5", 57.972, 4.216], ["M5", 57.972, 10.696], ["M5", 57.972, 17.176], ["M5", 57.972, 23.656], ["M5", 57.972, 30.136], ["M5", 57.972, 36.616], ["M5", 57.972, 43.096], ["M5", 57.972, 49.576], ["M5", 57.972, 56.056], ["M5", 57.972, 62.536], ["M5", 57.972, 69.016], ["M5", 57.972, 75.496], ["M5", 57.972, 81.976], ["M5", 57.972, 88.456], ["M5", 57.972, 94.936], ["M5", 57.972, 101.416], ["M5", 57.972, 107.896], ["M5", 57.972, 114.376], ["M5", 57.972, 120.856], ["M5", 57.972, 127.336], ["M5", 57.972, 133.816], ["M5", 57.972, 140.296],
  ["M5", 63.372, 4.216], ["M5", 63.372, 10.696], ["M5", 63.372, 17.176], ["M5", 63.372, 23.656], ["M5", 63.372, 30.136], ["M5", 63.372, 36.616], ["M5", 63.372, 43.096], ["M5", 63.372, 49.576], ["M5", 63.372, 56.056], ["M5", 63.372, 62.536], ["M5", 63.372, 69.016], ["M5", 63.372, 75.496], ["M5", 63.372, 81.976], ["M5", 63.372, 88.456], ["M5", 63.372, 94.936], ["M5", 63.372, 101.416], ["M5", 63.372, 107.896], ["M5", 63.372, 114.376], ["M5", 63.372, 120.856], ["M5", 63.372, 127.336], ["M5", 63.372, 133.816], ["M5", 63.372, 140.296],
  ["M5", 66.072, 4.216], ["M5", 66.072, 10.696], ["M5", 66.072, 17.176], ["M5", 66.072, 23.656], ["M5", 66.072, 30.136], ["M5", 66.072, 36.616], ["M5", 66.072, 43.096], ["M5", 66.072, 49.576], ["M5", 66.072, 56.056], ["M5", 66.072, 62.536], ["M5", 66.072, 69.016], ["M5", 66.072, 75.496], ["M5", 66.072, 81.976], ["M5", 66.072, 88.456], ["M5", 66.072, 94.936], ["M5", 66.072, 101.416], ["M5", 66.072, 107.896], ["M5", 66.072, 114.376], ["M5", 66.072, 120.856], ["M5", 66.072, 127.336], ["M5", 66.072, 133.816], ["M5", 66.072, 140.296],
  ["M5", 68.772, 4.216], ["M5", 68.772, 10.696], ["M5", 68.772, 17.176], ["M5", 68.772, 23.656], ["M5", 68.772, 30.136], ["M5", 68.772, 36.616], ["M5", 68.772, 43.096], ["M5", 68.772, 49.576], ["M5", 68.772, 56.056], ["M5", 68.772, 62.536], ["M5", 68.772, 69.016], ["M5", 68.772, 75.496], ["M5", 68.772, 81.976], ["M5", 68.772, 88.456], ["M5", 68.772, 94.936], ["M5", 68.772, 101.416], ["M5", 68.772, 107.896], ["M5", 68.772, 114.376], ["M5", 68.772, 120.856], ["M5", 68.772, 127.336], ["M5", 68.772, 133.816], ["M5", 68.772, 140.296],
  ["M5", 74.172, 4.216], ["M5", 74.172, 10.696], ["M5", 74.172, 17.176], ["M5", 74.172, 23.656], ["M5", 74.172, 30.136], ["M5", 74.172, 36.616], ["M5", 74.172, 43.096], ["M5", 74.172, 49.576], ["M5", 74.172, 56.056], ["M5", 74.172, 62.536], ["M5", 74.172, 69.016], ["M5", 74.172, 75.496], ["M5", 74.172, 81.976], ["M5", 74.172, 88.456], ["M5", 74.172, 94.936], ["M5", 74.172, 101.416], ["M5", 74.172, 107.896], ["M5", 74.172, 114.376], ["M5", 74.172, 120.856], ["M5", 74.172, 127.336], ["M5", 74.172, 133.816], ["M5", 74.172, 140.296],
]
sources.VSS = [
  ["M5", 3.780, 7.456], ["M5", 3.780, 13.936], ["M5", 3.780, 20.416], ["M5", 3.780, 26.896], ["M5", 3.780, 33.376], ["M5", 3.780, 39.856], ["M5", 3.780, 46.336], ["M5", 3.780, 52.816], ["M5", 3.780, 59.296], ["M5", 3.780, 65.776], ["M5", 3.780, 72.256], ["M5", 3.780, 78.736], ["M5", 3.780, 85.216], ["M5", 3.780, 91.696], ["M5", 3.780, 98.176], ["M5", 3.780, 104.656], ["M5", 3.780, 111.136], ["M5", 3.780, 117.616], ["M5", 3.780, 124.096], ["M5", 3.780, 130.576], ["M5", 3.780, 137.056], ["M5", 3.780, 143.536],
  ["M5", 9.180, 7.456], ["M5", 9.180, 13.936], ["M5", 9.180, 20.416], ["M5", 9.180, 26.896], ["M5", 9.180, 33.376], ["M5", 9.180, 39.856], ["M5", 9.180, 46.336], ["M5", 9.180, 52.816], ["M5", 9.180, 59.296], ["M5", 9.180, 65.776], ["M5", 9.180, 72.256], ["M5", 9.180, 78.736], ["M5", 9.180, 85.216], ["M5", 9.180, 91.696], ["M5", 9.180, 98.176], ["M5", 9.180, 104.656], ["M5", 9.180, 111.136], ["M5", 9.180, 117.616], ["M5", 9.180, 124.096], ["M5", 9.180, 130.576], ["M5", 9.180, 137.056], ["M5", 9.180, 143.536],
  ["M5", 14.580, 7.456], ["M5", 14.580, 13.936], ["M5", 14.580, 20.416], ["M5", 14.580, 26.896], ["M5", 14.580, 33.376], ["M5", 14.580, 39.856], ["M5", 14.580, 46.336], ["M5", 14.580, 52.816], ["M5", 14.580, 59.296], ["M5", 14.580, 65.776], ["M5", 14.580, 72.256], ["M5", 14.580, 78.736], ["M5", 14.580, 85.216], ["M5", 14.580, 91.696], ["M5", 14.580, 98.176], ["M5", 14.580, 104.656], ["M5", 14.580, 111.136], ["M5", 14.580, 117.616], ["M5", 14.580, 124.096], ["M5", 14.580, 130.576], ["M5", 14.580, 137.056], ["M5", 14.580, 143.536],
  ["M5", 17.280, 7.456], ["M5", 17.280, 13.936], ["M5", 17.280, 20.416], ["M5", 17.280, 26.896], ["M5", 17.280, 33.376], ["M5", 17.280, 39.856], ["M5", 17.280, 46.336], ["M5", 17.280, 52.816], ["M5", 17.280, 59.296], ["M5", 17.280, 65.776], ["M5", 17.280, 72.256], ["M5", 17.280, 78.736], ["M5", 17.280, 85.216], ["M5", 17.280, 91.696], ["M5", 17.280, 98.176], ["M5", 17.280, 104.656], ["M5", 17.280, 111.136], ["M5", 17.280, 117.616], ["M5", 17.280, 124.096], ["M5", 17.280, 130.576], ["M5", 17.280, 137.056], ["M5", 17.280, 143.536],
  ["M5", 19.980, 7.456], ["M5", 19.980, 13.936], ["M5", 19.980, 20.416], ["M5", 19.980, 26.896], ["M5", 19.980, 33.376], ["M5", 19.980, 39.856], ["M5", 19.980, 46.336], ["M5", 19.980, 52.816], ["M5", 19.980, 59.296], ["M5", 19.980, 65.776], ["M5", 19.980, 72.256], ["M5", 19.980, 78.736], ["M5", 19.980, 85.216], ["M5", 19.980, 91.696], ["M5", 19.980, 98.176], ["M5", 19.980, 104.656], ["M5", 19.980, 111.136], ["M5", 19.980, 117.616], ["M5", 19.980, 124.096], ["M5", 19.980, 130.576], ["M5", 19.980, 137.056], ["M5", 19.980, 143.536],
  ["M5", 22.680, 7.456], ["M5", 22.680, 13.936], ["M5", 22.680, 20.416], ["M5", 22.680, 26.896], ["M5", 22.680, 33.376], ["M5", 22.680, 39.856], ["M5", 22.680, 46.336], ["M5", 22.680, 52.816], ["M5", 22.680, 59.296], ["M5", 22.680, 65.776], ["M5", 22.680, 72.256], ["M5", 22.680, 78.736], ["M5", 22.680, 85.216], ["M5", 22.680, 91.696], ["M5", 22.680, 98.176], ["M5", 22.680, 104.656], ["M5", 22.680, 111.136], ["M5", 22.680, 117.616], ["M5", 22.680, 124.096], ["M5", 22.680, 130.576], ["M5", 22.680, 137.056], ["M5", 22.680, 143.536],
  ["M5", 25.380, 7.456], ["M5", 25.380, 13.936], ["M5", 25.380, 20.416], ["M5", 25.380, 26.896], ["M5", 25.380, 33.376], ["M5", 25.380, 39.856], ["M5", 25.380, 46.336], ["M5", 25.380, 52.816], ["M5", 25.380, 59.296], ["M5", 25.380, 65.776], ["M5", 25.380, 72.256], ["M5", 25.380, 78.736], ["M5", 25.380, 85.216], ["M5", 25.380, 91.696], ["M5", 25.380, 98.176], ["M5", 25.380, 104.656], ["M5", 25.380, 111.136], ["M5", 25.380, 117.616], ["M5", 25.380, 124.096], ["M5", 25.380, 130.576], ["M5", 25.380, 137.056], ["M5", 25.380, 143.536],
  ["M5", 30.780, 7.456], ["M5", 30.780, 13.936], ["M5", 30.780, 20.416], ["M5", 30.780, 26.896], ["M5", 30.780, 33.376], ["M5", 30.780, 39.856], ["M5", 30.780, 46.336], ["M5", 30.780, 52.816], ["M5", 30.780, 59.296], ["M5", 30.780, 65.776], ["M5", 30.780, 72.256], ["M5", 30.780, 78.736], ["M5", 30.780, 85.216], ["M5", 30.780, 91.696], ["M5", 30.780, 98.176], ["M5", 30.780, 104.656], ["M5", 30.780, 111.136], ["M5", 30.780, 117.616], ["M5", 30.780, 124.096], ["M5", 30.780, 130.576], ["M5", 30.780, 137.056], ["M5", 30.780, 143.536],
  ["M5", 33.480, 7.456], ["M5", 33.480, 13.936], ["M5", 33.480, 20.416], ["M5", 33.480, 26.896], ["M5", 33.480, 33.376], ["M5", 33.480, 39.856], ["M5", 33.480, 46.336], ["M5", 33.480, 52.816], ["M5", 33.480, 59.296], ["M5", 33.480, 65.776], ["M5", 33.480, 72.256], ["M5", 33.480, 78.736], ["M5", 33.480, 85.216], ["M5", 33.480, 91.696], ["M5", 33.480, 98.176], ["M5", 33.480, 104.656], ["M5", 33.480, 111.136], ["M5", 33.480, 117.616], ["M5", 33.480, 124.096], ["M5", 33.480, 130.576], ["M5", 33.480, 137.056], ["M5", 33.480, 143.536],
  ["M5", 36.180, 7.456], ["M5", 36.180, 13.936], ["M5", 36.180, 20.416], ["M5", 36.180, 26.896], ["M5", 36.180, 33.376], ["M5", 36.180, 39.856], ["M5", 36.180, 46.336], ["M5", 36.180, 52.816], ["M5", 36.180, 59.296], ["M5", 36.180, 65.776], ["M5", 36.180, 72.256], ["M5", 36.180, 78.736], ["M5", 36.180, 85.216], ["M5", 36.180, 91.696], ["M5", 36.180, 98.176], ["M5", 36.180, 104.656], ["M5", 36.180, 111.136], ["M5", 36.180, 117.616], ["M5", 36.180, 124.096], ["M5", 36.180, 130.576], ["M5", 36.180, 137.056], ["M5", 36.180, 143.536],
  ["M5", 38.880, 7.456], ["M5", 38.880, 13.936], ["M5", 38.880, 20.416], ["M5", 38.880, 26.896], ["M5", 38.880, 33.376], ["M5", 38.880, 39.856], ["M5", 38.880, 46.336], ["M5", 38.880, 52.816], ["M5", 38.880, 59.296], ["M5", 38.880, 65.776], ["M5", 38.880, 72.256], ["M5", 38.880, 78.736], ["M5", 38.880, 85.216], ["M5", 38.880, 91.696], ["M5", 38.880, 98.176], ["M5", 38.880, 104.656], ["M5", 38.880, 111.136], ["M5", 38.880, 117.616], ["M5", 38.880, 124.096], ["M5", 38.880, 130.576], ["M5", 38.880, 137.056], ["M5", 38.880, 143.536],
  ["M5", 41.580, 7.456], ["M5", 41.580, 13.936], ["M5", 41.580, 20.416], ["M5", 41.580, 26.896], ["M5", 41.580, 33.376], ["M5", 41.580, 39.856], ["M5", 41.580, 46.336], ["M5", 41.580, 52.816], ["M5", 41.580, 59.296], ["M5", 41.580, 65.776], ["M5", 41.580, 72.256], ["M5", 41.580, 78.736], ["M5", 41.580, 85.216], ["M5", 41.580, 91.696], ["M5", 41.580, 98.176], ["M5", 41.580, 104.656], ["M5", 41.580, 111.136], ["M5", 41.580, 117.616], ["M5", 41.580, 124.096], ["M5", 41.580, 130.576], ["M5", 41.580, 137.056], ["M5", 41.580, 143.536],
  ["M5", 46.980, 7.456], ["M5", 46.980, 13.936], ["M5", 46.980, 20.416], ["M5", 46.980, 26.896], ["M5", 46.980, 33.376], ["M5", 46.980, 39.856], ["M5", 46.980, 46.336], ["M5", 46.980, 52.816], ["M5", 46.980, 59.296], ["M5", 46.980, 65.776], ["M5", 46.980, 72.256], ["M5", 46.980, 78.736], ["M5", 46.980, 85.216], ["M5", 46.980, 91.696], ["M5", 46.980, 98.176], ["M5", 46.980, 104.656], ["M5", 46.980, 111.136], ["M5", 46.980, 117.616], ["M5", 46.980, 124.096], ["M5", 46.980, 130.576], ["M5", 46.980, 137.056], ["M5", 46.980, 143.536],
  ["M5", 49.680, 7.456], ["M5", 49.680, 13.936], ["M5", 49.680, 20.416], ["M5", 49.680, 26.896], ["M5", 49.680, 33.376], ["M5", 49.680, 39.856], ["M5", 49.680, 46.336], ["M5", 49.680, 52.816], ["M5", 49.680, 59.296], ["M5", 49.680, 65.776], ["M5", 49.680, 72.256], ["M5", 49.680, 78.736], ["M5", 49.680, 85.216], ["M5", 49.680, 91.696], ["M5", 49.680, 98.176], ["M5", 49.680, 104.656], ["M5", 49.680, 111.136], ["M5", 49.680, 117.616], ["M5", 49.680, 124.096], ["M5", 49.680, 130.576], ["M5", 49.680, 137.056], ["M5", 49.680, 143.536],
  ["M5", 52.380, 7.456], ["M5", 52.380, 13.936], ["M5", 52.380, 20.416], ["M5", 52.380, 26.896], ["M5", 52.380, 33.376], ["M5", 52.380, 39.856], ["M5", 52.380, 46.336], ["M5", 52.380, 52.816], ["M5", 52.380, 59.296], ["M5", 52.380, 65.776], ["M5", 52.380, 72.256], ["M5", 52.380, 78.736], ["M5", 52.380, 85.216], ["M5", 52.380, 91.696], ["M5", 52.380, 98.176], ["M5", 52.380, 104.656], ["M5", 52.380, 111.136], ["M5", 52.380, 117.616], ["M5", 52.380, 124.096], ["M5", 52.380, 130.576], ["M5", 52.380, 137.056], ["M5", 52.380, 143.536],
  ["M5", 57.780, 7.456], ["M5", 57.780, 13.936], ["M5", 57.780, 20.416], ["M5", 57.780, 26.896], ["M5", 57.780, 33.376], ["M5", 57.780, 39.856], ["M5", 57.780, 46.336], ["M5", 57.780, 52.816], ["M5", 57.780, 59.296], ["M5", 57.780, 65.776], ["M5", 57.780, 72.256], ["M5", 57.780, 78.736], ["M5", 57.780, 85.216], ["M5", 57.780, 91.696], ["M5", 57.780, 98.176], ["M5", 57.780, 104.656], ["M5", 57.780, 111.136], ["M5", 57.780, 117.616], ["M5", 57.780, 124.096], ["M5", 57.780, 130.576], ["M5", 57.780, 137.056], ["M5", 57.780, 143.536],
  ["M5", 63.180, 7.456], ["M5", 63.180, 13.936], ["M5", 63.180, 20.416], ["M5", 63.180, 26.896], ["M5", 63.180, 33.376], ["M5", 63.180, 39.856], ["M5", 63.180, 46.336], ["M5", 63.180, 52.816], ["M5", 63.180, 59.296], ["M5", 63.180, 65.776], ["M5", 63.180, 72.256], ["M5", 63.180, 78.736], ["M5", 63.180, 85.216], ["M5", 63.180, 91.696], ["M5", 63.180, 98.176], ["M5", 63.180, 104.656], ["M5", 63.180, 111.136], ["M5", 63.180, 117.616], ["M5", 63.180, 124.096], ["M5", 63.180, 130.576], ["M5", 63.180, 137.056], ["M5", 63.180, 143.536],
  ["M5", 65.880, 7.456], ["M5", 65.880, 13.936], ["M5", 65.880, 20.416], ["M5", 65.880, 26.896], ["M5", 65.880, 33.376], ["M5", 65.880, 39.856], ["M5", 65.880, 46.336], ["M5", 65.880, 52.816], ["M5", 65.880, 59.296], ["M5", 65.880, 65.776], ["M5", 65.880, 72.256], ["M5", 65.880, 78.736], ["M5", 65.880, 85.216], ["M5", 65.880, 91.696], ["M5", 65.880, 98.176], ["M5", 65.880, 104.656], ["M5", 65.880, 111.136], ["M5", 65.880, 117.616], ["M5", 65.880, 124.096], ["M5", 65.880, 130.576], ["M5", 65.880, 137.056], ["M5", 65.880, 143.536],
  ["M5", 68.580, 7.456], ["M5", 68.580, 13.936], ["M5", 68.580, 20.416], ["M5", 68.580, 26.896], ["M5", 68.580, 33.376], ["M5", 68.580, 39.856], ["M5", 68.580, 46.336], ["M5", 68.580, 52.816], ["M5", 68.580, 59.296], ["M5", 68.580, 65.776], ["M5", 68.580, 72.256], ["M5", 68.580, 78.736], ["M5", 68.580, 85.216], ["M5", 68.580, 91.696], ["M5", 68.580, 98.176], ["M5", 68.580, 104.656], ["M5", 68.580, 111.136], ["M5", 68.580, 117.616], ["M5", 68.580, 124.096], ["M5", 68.580, 130.576], ["M5", 68.580, 137.056], ["M5", 68.580, 143.536],
  ["M5", 73.980, 7.456], ["M5", 73.980, 13.936], ["M5", 73.980, 20.416], ["M5", 73.980, 26.896], ["M5", 73.980, 33.376], ["M5", 73.980, 39.856], ["M5", 73.980, 46.336], ["M5", 73.980, 52.816], ["M5", 73.980, 59.296], ["M5", 73.980, 65.776], ["M5", 73.980, 72.256], ["M5", 73.980, 78.736], ["M5", 73.980, 85.216], ["M5", 73.980, 91.696], ["M5", 73.980, 98.176], ["M5", 73.980, 104.656], ["M5", 73.980, 111.136], ["M5", 73.980, 117.616], ["M5", 73.980, 124.096], ["M5", 73.980, 130.576], ["M5", 73.980, 137.056], ["M5", 73.980, 143.536],
]

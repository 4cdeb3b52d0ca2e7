# ---------------------------------------------------------------------------
# tsb_slice.toml  Sign-off configuration of one slice
# ---------------------------------------------------------------------------
include = "signoff/tsb_slice.limits.toml"
design  = "designs/tsb_slice.json"

[files]
synth = "build/tsb_slice/results/1_synth.v"
odb   = "build/tsb_slice/results/6_final.odb"
gds   = "build/tsb_slice/results/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

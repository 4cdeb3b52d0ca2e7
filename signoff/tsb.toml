# ---------------------------------------------------------------------------
# tsb.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/tsb.limits.toml"
design  = "design.json"

[files]
synth = "build/tsb/results/1_synth.v"
odb   = "build/tsb/results/6_final.odb"
gds   = "build/tsb/results/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

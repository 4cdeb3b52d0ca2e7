# ---------------------------------------------------------------------------
# slice_resize.tcl  Setup repair before detailed placement
# ---------------------------------------------------------------------------
# The stock flow repairs setup only after the clock tree. repair_design
# leaves scan_en and rst_n as chains of slew buffers, which only timing
# repair turns into trees, so setup is repaired here as well.
estimate_parasitics -placement
repair_timing_helper -setup

# Buffers from the placer's and the resizer's repairs come without supply
# connections until they are made here.
global_connect

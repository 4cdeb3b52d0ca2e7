# ---------------------------------------------------------------------------
# resize.tcl  Supply connections after the top's resizer
# ---------------------------------------------------------------------------
# Setup is left to the repair after the clock tree. At the top's 664 um
# height a repair before detailed placement ran for over 40 minutes with its
# worst path unchanged.
global_connect

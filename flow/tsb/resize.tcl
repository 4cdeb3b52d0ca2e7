# ---------------------------------------------------------------------------
# resize.tcl  Passing-bus repeaters and supply connections after the resizer
# ---------------------------------------------------------------------------
# Setup is left to the repair after the clock tree. At the top's 664 um
# height a repair before detailed placement ran for over 40 minutes with its
# worst path unchanged.
source [file join [file dirname [info script]] pass_repeaters.tcl]
global_connect

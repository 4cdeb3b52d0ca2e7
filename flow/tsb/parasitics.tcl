# ---------------------------------------------------------------------------
# parasitics.tcl  Wire estimates for the top's long buses
# ---------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The top's long nets run on M4 and M5 in the columns and on M6 and M7 over
# the slices, which take M1 to M5 under their outlines. Estimated with the
# platform's M2 and M3 figures, they get repeaters that have no row to stand
# on over a slice, so signals are estimated on M4 to M7.
set_wire_rc -signal -layers {M4 M5 M6 M7}

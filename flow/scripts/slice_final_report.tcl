# ---------------------------------------------------------------------------
# slice_final_report.tcl  Extracted slack at each corner
# ---------------------------------------------------------------------------
# The stock report reads the SPEF once for every corner, which leaves the
# fast corner's hold a few ps off sign-off. Each corner reads it again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Setup at SS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1

# Hold at FF
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

# Clocks and electrical
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

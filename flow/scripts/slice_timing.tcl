# ---------------------------------------------------------------------------
# slice_timing.tcl  Worst placed paths at the slow and fast corners
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup at SS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 1

# Hold at FF
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

# Electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# route_again.tcl  Second whole global route of the top, in a session of its own
# ---------------------------------------------------------------------------
# Reads the global route stage's database, whose cells route_repair.tcl
# repaired and legalized on the first route, and routes every net globally
# again with the stage's layer adjustments and arguments, resistance-aware
# as the first route. The result replaces the stage's database and guides,
# which the detailed route reads. In the stage's own session the same route
# read -240.6 ps at SS (run 027); in a new session, -22.4 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repaired.odb 5_1_grt.sdc

if {![info exists ::env(TOP_GRT_REPAIR)] || !$::env(TOP_GRT_REPAIR)} {
  utl::info FLW 905 "TOP_GRT_REPAIR is off: the first route stands."
  exit
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

set resistance_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  set resistance_aware -resistance_aware
}
# The route may end with a little congestion, which the detailed router
# clears. Run 034's repaired cells left 106 overflows in 92 single-track
# cells after 30 iterations (52 at the 15th), most at the east column's
# edge where store rows, forward rows and the passing bus meet, and the
# stage stopped on GRT-0116 without a database.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_again.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) {*}$resistance_aware -allow_congestion

estimate_parasitics -global_routing
utl::info FLW 906 "Timing after the second global route:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

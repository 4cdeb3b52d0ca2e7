# ---------------------------------------------------------------------------
# route_repair.tcl  Repair on the global route, incremental reroute
# ---------------------------------------------------------------------------
# POST_GLOBAL_ROUTE_TCL. A repair after detailed route could not be routed
# again on the top (runs 018h, 020b, 020c), so slew, load and setup are
# repaired here on the global route's parasitics, with the incremental
# router following every change, and the route is then completed with
# congestion allowed; the stock incremental repair without it ended in
# congestion after 86 minutes (run 018). A second whole route instead gave
# the repaired nets long resistive paths (run 023: -14.5 ps after the
# repairs, -500.7 ps after that route). Hold is not repaired here: on run
# 023's route it took 85 minutes for 2,713 endpoints. TOP_GRT_REPAIR=0
# leaves the stage as it was.
if {![info exists ::env(TOP_GRT_REPAIR)] || !$::env(TOP_GRT_REPAIR)} {
  return
}

proc route_repair_report {stage} {
  utl::info FLW 967 "Timing $stage:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

estimate_parasitics -global_routing
route_repair_report "first global route"

global_route -start_incremental
repair_design_helper
estimate_parasitics -global_routing
route_repair_report "after slew and load repair"

repair_timing_helper -setup
route_repair_report "after setup repair"

detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
route_repair_report "incremental route"

write_guides $::env(RESULTS_DIR)/route.guide

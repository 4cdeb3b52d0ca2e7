# ---------------------------------------------------------------------------
# route_repair.tcl  Repair on the global route, then a whole second route
# ---------------------------------------------------------------------------
# POST_GLOBAL_ROUTE_TCL. The stock stage repairs on the global route's
# parasitics and then routes the touched nets incrementally; on the top that
# incremental route ended in congestion after 86 minutes (run 018), and a
# repair after detailed route could not be routed again (runs 018h, 020b,
# 020c). Here the slew, setup and hold repairs run on the first route's
# parasitics, the new cells are legalized, and the global router then routes
# every net again from an empty grid, in the same session, so that the new
# nets and the old share the capacity. The detailed router then starts from
# that route. TOP_GRT_REPAIR=0 leaves the stage as it was.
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

repair_design_helper
estimate_parasitics -global_routing
route_repair_report "after slew and load repair"

repair_timing_helper -setup
repair_timing_helper -hold
route_repair_report "after setup and hold repair"

detailed_placement
check_placement -verbose

# A call without -start_incremental or -end_incremental clears the router
# and routes every net.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
route_repair_report "second global route"

write_guides $::env(RESULTS_DIR)/route.guide

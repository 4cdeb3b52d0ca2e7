# ---------------------------------------------------------------------------
# route_first.tcl  First global route of the top
# ---------------------------------------------------------------------------
# The top-grt stage's script in place of the stock global route step. The
# stock step routes incrementally once more after its power recovery, and
# that call takes no arguments from GLOBAL_ROUTE_ARGS, so it stops on any
# overflow that the first route leaves (GRT-0116) even where the first
# route allowed it. This script takes the stock step's other steps for the
# top's settings: the stage's layer adjustments (PRE_GLOBAL_ROUTE_TCL),
# pin access, one global route with GLOBAL_ROUTE_ARGS, resistance-aware
# where ENABLE_RESISTANCE_AWARE is 1, the guides, the POST_GLOBAL_ROUTE_TCL
# hook and the stage's database. The top runs no repair and no power
# recovery in this stage, and the script stops if its settings ask for
# either. It runs no antenna repair either: the platform has no antenna
# diode cell, so the stock step's repair inserts nothing (GRT-0246), and
# sign-off's antenna check judges the route; run after this script's one
# route (run 040c), the repair left the parasitics estimate after it no
# global route to read (EST-0005).
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

if {!$::env(SKIP_INCREMENTAL_REPAIR) || $::env(RECOVER_POWER) != 0} {
  utl::error FLW 929 "route_first.tcl runs no repair or power recovery: set SKIP_INCREMENTAL_REPAIR\
    to 1 and RECOVER_POWER to 0 (now $::env(SKIP_INCREMENTAL_REPAIR) and $::env(RECOVER_POWER))"
}

source_step_tcl PRE GLOBAL_ROUTE

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args

set resistance_aware {}
append_env_var resistance_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
log_cmd global_route -congestion_report_file $::global_route_congestion_report \
  {*}$::env(GLOBAL_ROUTE_ARGS) {*}$resistance_aware

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

report_metrics 5 "global route"
source [file join $::env(SCRIPTS_DIR) write_ref_sdc.tcl]

write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

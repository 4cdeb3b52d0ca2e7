# ---------------------------------------------------------------------------
# route_first.tcl  First global route of the top
# ---------------------------------------------------------------------------
# Stands in for the stock global route step. Its second, incremental route
# after power recovery ignores GLOBAL_ROUTE_ARGS and stops on any overflow
# that the first route was allowed to leave, so this script routes once and
# stops if the settings ask for the repair or recovery that it leaves out.
# The kit has no antenna rules and no diode cell, so no antenna repair or
# antenna check is run on the top.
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

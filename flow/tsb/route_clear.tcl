# ---------------------------------------------------------------------------
# route_clear.tcl  Violations left by the top's capped detailed route
# ---------------------------------------------------------------------------
# Reads the routed top (5_route.odb) and the router's last report
# (5_route_drc.rpt), and routes the signal nets of each violation again,
# globally and in detail, with the violation's layer closed to the global
# router in a box around it. Then the clearance rounds of drc_clear.tcl
# follow, and the fill. Writes the finishing stage's input (6_1_fill.odb),
# unchanged when the report is clean.
#
# The detailed route stops after TOP_ROUTE_END_ITERATION iterations
# (mk/flow_top.mk). Run 036's last violations were M7 shorts over the
# slices' west edge, where the guides of the passing bus, the west column's
# upright nets and the slices' read rows took every M7 track, beside the
# via stacks from the slices' straps to the M8 straps. Over a slice, M6 and
# M7 are the only layers of the top, so a rerouted net can only step
# sideways on M6 around the closed box. The global route of this session
# counts no demand from the wires that stay, so without the box the new
# guides run through the same full tracks. A box closes the layer to the
# rerouted nets' global route only; every kept wire stays.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(SHARED_HOOKS)/drc_clear.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Half-width, in um, of the box closed around each violation
set clear_margin 2.0
# Iterations of each detailed route in this stage
set clear_iterations 32

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations [::drc_clear_read $report]
utl::info FLW 909 "[llength $violations] violations in $report"

if {[llength $violations]} {
  remove_fillers
  set nets {}
  set boxes 0
  foreach violation $violations {
    lassign $violation type layer x0 y0 x1 y1 names inst_names
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 910 "violating net $name not found"
      }
      if {![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
    # A cut layer's box closes the routing layers on both sides of it.
    set tech_layer [[$block getTech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      utl::error FLW 916 "violation layer $layer not found"
    }
    set routing {}
    if {[$tech_layer getType] eq "ROUTING"} {
      set routing [list $tech_layer]
    } else {
      set routing [list [$tech_layer getLowerLayer] [$tech_layer getUpperLayer]]
    }
    set region [list [expr {$x0 - $clear_margin}] [expr {$y0 - $clear_margin}] \
      [expr {$x1 + $clear_margin}] [expr {$y1 + $clear_margin}]]
    foreach closed $routing {
      if {$closed eq "NULL" || [$closed getRoutingLevel] < 1} continue
      set_global_routing_region_adjustment $region -layer [$closed getName] -adjustment 1.0
      incr boxes
    }
  }
  if {![llength $nets]} {
    utl::error FLW 914 "no signal net among the [llength $violations] violations of $report"
  }
  utl::info FLW 915 "$boxes boxes closed to the global router, [llength $nets] signal nets routed again"
  ::reroute_nets $block $nets 0
  set clear_report $::env(REPORTS_DIR)/5_6_clear_drc.rpt
  detailed_route -output_drc $clear_report -droute_end_iter $clear_iterations -verbose 1
  ::drc_clear $clear_report 2 $clear_iterations

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

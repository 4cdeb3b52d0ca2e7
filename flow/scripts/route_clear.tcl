# ---------------------------------------------------------------------------
# route_clear.tcl  Last violations against supply shapes, after repair
# ---------------------------------------------------------------------------
# Reads the repair stage's result (6_1_eco.odb) and the router's report of
# its last clearance round, and routes the signal nets that still violate
# against a register file, or against a supply shape, again with the
# violation's layer closed to the global router over the register file or
# around the shape. Writes the finishing stage's input (6_1_fill.odb),
# unchanged when the report is clean.
#
# The repair stage's global route counts no demand from the wires that
# stay, so a new net's guide can cross a register file on M4, between its
# supply bars, where the kept wires already take every free track; the
# detailed router then shorts it to a bar, and the clearance rounds, which
# reroute it on the same kind of guide, leave it there. In run 021 four
# nets held ten shorts over granule 6's register file through both repair
# rounds. A region adjustment of 1.0 takes the layer's capacity over the
# register file away from the global router only; the detailed router
# keeps every other wire. Routing every net again (run 024) left two
# spacing violations on M3 between signal wires and the landing pads of an
# M5 strap's via stacks down to the rails, away from any register file,
# through both clearance rounds; there a box of the layer around the
# violation is closed instead.
set clear_scripts [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $clear_scripts/drc_clear.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The repair stage's last report: the newest of its reports.
set reports [glob -nocomplain $::env(REPORTS_DIR)/5_5_eco_drc*.rpt]
if {![llength $reports]} {
  utl::error FLW 984 "no report of the repair stage's second round in $::env(REPORTS_DIR)"
}
set report [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
# Half-width, in um, of the box closed around a violation against a supply
# shape that stands over no register file
set ::clear_margin 1.0
set violations [::drc_clear_read $report]
utl::info FLW 985 "[llength $violations] violations in $report"

if {[llength $violations]} {
  remove_fillers

  # Register files and layers to close, and the signal nets to route again
  set closed [dict create]
  set nets {}
  foreach violation $violations {
    lassign $violation type layer x0 y0 x1 y1 names inst_names
    set macros {}
    foreach name $inst_names {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    set signal {}
    set supply 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 986 "violating net $name not found"
      }
      if {[$net isSpecial]} {
        set supply 1
      } else {
        lappend signal $net
      }
    }
    # A supply bar's violation closes the register file under it.
    if {$supply && ![llength $macros]} {
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMin] <= round($x1 * $dbu) && [$box xMax] >= round($x0 * $dbu)
            && [$box yMin] <= round($y1 * $dbu) && [$box yMax] >= round($y0 * $dbu)} {
          lappend macros $inst
        }
      }
    }
    foreach inst $macros {
      set box [$inst getBBox]
      dict set closed [list [$inst getName] $layer] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
    # A supply shape away from any register file, such as a strap's via
    # stack down to the rails, closes the layer in a small box around the
    # violation.
    if {$supply && ![llength $macros]} {
      set region [list [expr {$x0 - $::clear_margin}] [expr {$y0 - $::clear_margin}] \
        [expr {$x1 + $::clear_margin}] [expr {$y1 + $::clear_margin}]]
      dict set closed [list [format "the supply at %.3f, %.3f" $x0 $y0] $layer] $region
    }
    foreach net $signal {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  dict for {key region} $closed {
    lassign $key name layer
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    utl::info FLW 976 "$layer closed to the global router over $name"
  }

  # Both global route calls in this session route only the nets without
  # wires.
  ::reroute_nets $block $nets 0
  set clear_report $::env(REPORTS_DIR)/5_6_clear_drc.rpt
  detailed_route -output_drc $clear_report -droute_end_iter 32 -verbose 1
  ::drc_clear $clear_report 2 32

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

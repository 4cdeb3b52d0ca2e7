# ---------------------------------------------------------------------------
# slice_final_vt.tcl  Clock buffers swapped from RVT to LVT on the routed slice
# ---------------------------------------------------------------------------
# Sourced before the final report (PRE_FINAL_REPORT_TCL) on the finishing
# stage's input. A clock buffer's RVT and LVT views share one footprint and
# differ only in their threshold layers, so a swap keeps every wire, and the
# final report, SPEF and GDS are written after it.
#
# Two rules, each judged in a session of its own with one corner's Liberty
# loaded and the routed wires extracted, slow corner first:
#   1. (slow corner) Sign-off holds every register on a port path within 5%
#      of the period of the mean clock arrival, at each corner; in the slice
#      scan_en reaches every register, so every register counts. The
#      arrival is taken as the mean of the early and late arrival without
#      derates. While the latest register lies more than the limit less
#      VT_SKEW_MARGIN past the mean, the RVT buffer nearest to it on its
#      clock path becomes LVT.
#   2. (both corners) A hold miss (negative slack) from an input port into
#      a register: the RVT buffer nearest to that register on its clock
#      path becomes LVT, which clocks the register earlier; an endpoint
#      that other swaps have already brought to VT_HOLD_MARGIN is passed
#      over. A swap that leaves worst setup or hold worse, or a register
#      outside rule 1's window, is undone; worst setup may move by 1 ps,
#      since a swap moves the mean arrival and with it the port budgets.
#      The misses are listed again after each pass.
# Each session writes the swaps so far to a list, which the next session
# and then this one apply.
#
# In run 031 the routed wire from row 12's mask clock gate tree root to two
# of its leaf buffers was 52 ps slower than row 11's, and 16 registers were
# up to 61.7 ps past the mean at SS against 55.6; 2 load address registers
# behind the same kind of late leaf missed input hold by 1.0 ps at SS.
set vt_script [file normalize [info script]]

# ===========================================================================
# Picking session
# ===========================================================================
if {[info exists ::env(VT_PICK_CORNER)]} {
  set corner $::env(VT_PICK_CORNER)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(VT_PICK_ODB)
  read_spef $::env(VT_PICK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CTS_SDC)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set db [ord::get_db]

  proc swap_lvt {inst} {
    set twin [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
    $inst swapMaster $twin
  }
  proc swap_rvt {inst} {
    set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _R]]
    $inst swapMaster $twin
  }

  # Swaps of the sessions before
  set swapped {}
  if {[file exists $::env(VT_PICK_LIST)]} {
    set channel [open $::env(VT_PICK_LIST)]
    foreach name [split [string trim [read $channel]] "\n"] {
      if {$name eq ""} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 990 "swapped buffer $name not found"
      }
      swap_lvt $inst
      lappend swapped $name
    }
    close $channel
  }

  # The RVT buffer nearest to a register clock pin on its clock path, through
  # buffers and clock gates; NULL if there is none.
  proc nearest_rvt {iterm} {
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return NULL
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return NULL
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF*_R $master]
          && [[ord::get_db] findMaster [regsub {_R$} $master _L]] ne "NULL"} {
        return $inst
      }
      if {[string match BUF* $master]} {
        set iterm [$inst findITerm A]
      } elseif {[string match ICG* $master]} {
        set iterm [$inst findITerm CLK]
      } else {
        return NULL
      }
    }
  }

  # Each register's clock arrival without derates, and their mean
  set registers [all_registers -clock_pins]
  set limit [expr {0.05 * [get_property [lindex [all_clocks] 0] period]}]
  set margin $::env(VT_SKEW_MARGIN)
  proc arrivals {registers} {
    unset_timing_derate
    set list {}
    set sum 0.0
    foreach pin $registers {
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      lappend list [list $pin $arrival]
      set sum [expr {$sum + $arrival}]
    }
    read_sdc $::env(CTS_SDC)
    set_propagated_clock [all_clocks]
    return [list [expr {$sum / [llength $list]}] [lsort -real -index 1 $list]]
  }
  proc spread {registers} {
    lassign [arrivals $registers] mean list
    expr {max([lindex $list end 1] - $mean, $mean - [lindex $list 0 1])}
  }

  # Rule 1
  if {$corner eq "slow"} {
    for {set round 0} {$round < 40} {incr round} {
      lassign [arrivals $registers] mean list
      lassign [lindex $list end] pin latest
      utl::info FLW 991 [format "mean clock arrival %.1f ps, latest %.1f ps at %s" \
        $mean $latest [get_full_name $pin]]
      if {$latest - $mean <= $limit - $margin} {
        break
      }
      set inst [nearest_rvt [sta::sta_to_db_pin $pin]]
      if {$inst eq "NULL"} {
        utl::warn FLW 992 "no RVT buffer left on the clock path of [get_full_name $pin]"
        break
      }
      swap_lvt $inst
      lappend swapped [$inst getName]
      utl::info FLW 993 "[$inst getName] to LVT"
    }
  }

  # Rule 2
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  # The misses are listed by name first, since a swap retimes the design
  # and leaves the path objects behind. A swap moves the mean arrival and
  # with it the port budgets, so the misses are listed again until a pass
  # swaps nothing.
  # Slack in seconds, as worst_slack_cmd gives it; find_timing_paths and
  # the pin properties take and give ps.
  set hold_margin [expr {$::env(VT_HOLD_MARGIN) * 1e-12}]
  for {set pass 0} {$pass < 10} {incr pass} {
    set misses {}
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0.0] {
      set start [get_property $end startpoint]
      if {[$start is_top_level_port]} {
        lappend misses [list [get_full_name [$end pin]] [get_full_name $start]]
      }
    }
    set count 0
    foreach miss $misses {
      lassign $miss end_name start_name
      set end_pin [get_pins [string map {\[ \\[ \] \\]} $end_name]]
      if {[get_property $end_pin slack_min] >= $::env(VT_HOLD_MARGIN)} continue
      set register [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_register_clock==1"]
      if {[llength $register] != 1} continue
      set inst [nearest_rvt [sta::sta_to_db_pin $register]]
      if {$inst eq "NULL"} continue
      swap_lvt $inst
      set setup [sta::worst_slack_cmd max]
      set hold [sta::worst_slack_cmd min]
      set window [spread $registers]
      if {$setup < min($worst_setup - 1e-12, 0.0) || $hold < min($worst_hold, $hold_margin)
          || $window > $limit - $margin} {
        swap_rvt $inst
        spread $registers
        utl::info FLW 994 [format "%s kept RVT (setup %.1f, hold %.1f, spread %.1f ps)" \
          [$inst getName] [expr {$setup * 1e12}] [expr {$hold * 1e12}] $window]
      } else {
        lappend swapped [$inst getName]
        set worst_setup $setup
        set worst_hold $hold
        incr count
        utl::info FLW 995 [format "%s to LVT for the hold of %s from %s" \
          [$inst getName] $end_name $start_name]
      }
    }
    if {$count == 0} {
      break
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  utl::info FLW 996 [format "clock arrival spread %.1f ps against %.1f ps" [spread $registers] $limit]

  set channel [open $::env(VT_PICK_LIST) w]
  puts $channel [join [lsort -unique $swapped] "\n"]
  close $channel
  exit
}

# ===========================================================================
# Finishing session
# ===========================================================================
set vt_odb $::env(OBJECTS_DIR)/6_1_fill_vt.odb
set vt_spef $::env(OBJECTS_DIR)/6_1_fill_vt.spef
set vt_list $::env(OBJECTS_DIR)/6_1_fill_vt.txt
file delete -force $vt_spef $vt_list
orfs_write_db $vt_odb

# The extraction runs in a process of its own, as in the repair stage.
set vt_extract $::env(OBJECTS_DIR)/6_1_fill_vt_extract.tcl
set stream [open $vt_extract w]
puts $stream [list read_db $vt_odb]
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $stream [list write_spef $vt_spef]
close $stream
exec [info nameofexecutable] -no_splash -no_init -exit $vt_extract >@ stdout 2>@ stderr
if {![file exists $vt_spef]} {
  utl::error FLW 997 "the extraction wrote no $vt_spef"
}

# Margins: VT_SKEW_MARGIN (ps) under the skew limit, VT_HOLD_MARGIN (ps)
# over zero hold slack.
foreach {name default} {VT_SKEW_MARGIN 8 VT_HOLD_MARGIN 1} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
foreach corner {slow fast} {
  set ::env(VT_PICK_CORNER) $corner
  set ::env(VT_PICK_ODB) $vt_odb
  set ::env(VT_PICK_SPEF) $vt_spef
  set ::env(VT_PICK_LIST) $vt_list
  exec [info nameofexecutable] -no_splash -no_init -exit $vt_script >@ stdout 2>@ stderr
  if {![file exists $vt_list]} {
    utl::error FLW 998 "the $corner session wrote no $vt_list"
  }
}
unset ::env(VT_PICK_CORNER)

set vt_count 0
set channel [open $vt_list]
foreach name [split [string trim [read $channel]] "\n"] {
  if {$name eq ""} continue
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 999 "swapped buffer $name not found"
  }
  set twin [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
  $inst swapMaster $twin
  incr vt_count
}
close $channel
utl::info FLW 989 "$vt_count clock buffers swapped to LVT"

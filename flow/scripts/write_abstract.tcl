# ---------------------------------------------------------------------------
# write_abstract.tcl  Slice LEF or one corner's Liberty view
# ---------------------------------------------------------------------------
set view $::env(ABSTRACT_VIEW)
set out  $::env(ABSTRACT_DIR)

# LEF
if {$view eq "lef"} {
  read_db $::env(ABSTRACT_ODB)
  set lef $out/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated obstruction of each layer spans the bounding box of the
  # shapes that the writer counts, which left strips along the north and
  # south edges open, where the slice's own wires run: the top's router used
  # them, and sign-off's LVS found three shorts into the slices (run 010).
  # Each obstruction is widened here to the whole outline; the pins on the
  # east and west edges already lie under it.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obs 0
  set widened 0
  set text {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr widened
    }
    lappend text $line
  }
  if {$widened == 0} {
    utl::error FLW 970 "no obstruction found in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $text "\n"]
  close $channel
  utl::info FLW 971 "$widened obstructions widened to the outline $outline"
  exit
}

# Liberty
# Only this corner's libraries are read.
set corner_libs [string toupper $view]_LIB_FILES
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Without a driving cell on the inputs, the arcs start at the pins.
set ::timing_view 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics once routed, estimates once every cell is placed
set spef [file rootname $::env(ABSTRACT_ODB)].spef
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {[file exists $spef]} {
  read_spef $spef
} elseif {$unplaced == 0} {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $::env(ABSTRACT_ODB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
  $out/$::env(DESIGN_NAME)_$view.lib

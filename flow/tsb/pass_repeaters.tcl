# ---------------------------------------------------------------------------
# pass_repeaters.tcl  Repeaters of the passing bus in the slice channels
# ---------------------------------------------------------------------------
# Each leg of the passing bus runs from its first stage in the south band
# to its second stage in the north band, across all four slices. The
# resizer buffers such a leg wherever the route passes, and the legalizer
# then moves each buffer off the slice to the nearest free rows, in a
# channel or in a side column, so that the leg jogs sideways over the
# slices at each buffer. In run 010 those jogs were 966 of the nets in
# global route overflow, over the slices' M6. Here each leg's buffers are
# replaced by one repeater in each channel between slices, straight above
# the second stage's data pin, so that the leg runs upright on M7 over the
# slices.
set block  [ord::get_db_block]
set db     [ord::get_db]
set site   [[lindex [$block getRows] 0] getSite]
set master [$db findMaster $::env(PASS_REPEATER_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 960 "No repeater cell $::env(PASS_REPEATER_CELL)."
}

# Channels between the slices, from the slice instances
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "tsb_slice"} {
    lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
set channels {}
for {set i 1} {$i < [llength $spans]} {incr i} {
  lappend channels [list [lindex $spans [expr {$i - 1}] 1] [lindex $spans $i 0]]
}
if {[llength $channels] != 3} {
  utl::error FLW 961 "Found [llength $channels] channels between slices, expected 3."
}

proc ::pass_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::pass_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The second stages are listed first, since buffers are removed below.
set stages {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_pass_bus/pass_out\[(\d+)\]} $name -> bit]} {
    lappend stages [list $inst $bit]
  }
}

set legs     0
set removed  0
set skipped  {}
set row_h    [$site getHeight]
foreach stage $stages {
  lassign $stage inst bit
  set data [$inst findITerm D]
  set net  [$data getNet]

  # Walk up the leg through buffers that drive nothing else.
  set chain {}
  while {1} {
    set driver [::pass_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]] || [llength [::pass_loads $net]] != 1} {
      break
    }
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  if {[::pass_driver $net] eq ""} {
    lappend skipped $bit
    continue
  }

  # Take the buffers off: the data pin hangs on the leg's source net.
  foreach cell $chain {
    set out [[$cell findITerm Y] getNet]
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $cell
    if {$out ne [$data getNet] && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
    incr removed
  }
  if {[$data getNet] ne "NULL"} {
    set old [$data getNet]
    $data disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  # One repeater in each channel, south to north, above the data pin
  lassign [$data getAvgXY] ok x y
  set x [expr {(int($x) / [$site getWidth]) * [$site getWidth]}]
  set previous $net
  set k 0
  foreach channel $channels {
    lassign $channel low high
    set rows [expr {int(($high - $low) / $row_h) - 2}]
    set repeater [odb::dbInst_create $block $master "pass_repeater_${bit}_$k"]
    set output   [odb::dbNet_create $block "pass_repeated_${bit}_$k"]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $output
    $repeater setLocation $x [expr {$low + (1 + $bit % $rows) * $row_h}]
    $repeater setPlacementStatus PLACED
    set previous $output
    incr k
  }
  $data connect $previous
  incr legs
}
if {[llength $skipped]} {
  utl::error FLW 962 "Passing-bus legs without a driver: $skipped"
}
if {$legs != $::env(PASS_BUS_WIDTH)} {
  utl::error FLW 963 "Repeated $legs passing-bus legs, expected $::env(PASS_BUS_WIDTH)."
}
global_connect
utl::info FLW 964 "Passing bus: $legs legs, $removed buffers replaced by [expr {3 * $legs}] channel repeaters."

# ---------------------------------------------------------------------------
# resize.tcl  Passing-bus repeaters and supply connections after the resizer
# ---------------------------------------------------------------------------
# Setup is left to the repair after the clock tree. At the top's 664 um
# height a repair before detailed placement ran for over 40 minutes with its
# worst path unchanged.
source [file join [file dirname [info script]] pass_repeaters.tcl]

# ===========================================================================
# Input buffers
# ===========================================================================
# The placer draws an input buffer to its loads, and the pin then drives the
# wire across the column. fill_valid's buffer stood 114 um from its pin, and
# that wire took 108 ps of the clock gates' enable path with a 183 ps slew
# (run 010). A buffer farther than PORT_BUFFER_REACH um from its pin is
# placed beside the pin.
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {round($::env(PORT_BUFFER_REACH) * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  lassign [[lindex $loads 0] getAvgXY] -> x y
  if {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter]) <= $reach} {
    continue
  }
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 965 "$moved input buffers placed beside their pins."
global_connect

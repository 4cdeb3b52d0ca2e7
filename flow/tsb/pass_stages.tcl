# ---------------------------------------------------------------------------
# pass_stages.tcl  Passing-bus stages beside their pins
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

# Each port of the bus keeps only 445 ps of the cycle, so the first stage
# stands in the south band under its pass_in pin and the second in the north
# band under its pass_out pin, each flop with the inverter that its QN
# drives, before global placement, so that the placer builds the rest of
# each leg around them. The leg between them crosses the four slices in a
# full cycle. A placement region did not serve: the detailed placer kept
# every other cell out of the bands (run 007).
proc place_stage {pattern port rows_from direction} {
  set block [ord::get_db_block]
  set site  [[lindex [$block getRows] 0] getSite]
  set moved 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp "^${pattern}\\\[(\\d+)\\\]" $name -> bit]} continue
    set pin [$block findBTerm "${port}\[$bit\]"]
    set x [expr {([[$pin getBBox] xMin] / [$site getWidth]) * [$site getWidth]}]
    set y [expr {$rows_from + $direction * ($bit % 12) * [$site getHeight]}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
        $load setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $load setPlacementStatus FIRM
      }
    }
    incr moved
  }
  if {$moved != $::env(PASS_BUS_WIDTH)} {
    error "$pattern: moved $moved flops, expected $::env(PASS_BUS_WIDTH)"
  }
  utl::info FLW 942 "$pattern: $moved flops placed beside their $port pins."
}

set row_height [$site getHeight]
place_stage {u_pass_bus/stage_one} pass_in  [expr {[$core yMin] + $row_height}] 1
place_stage {u_pass_bus/pass_out}  pass_out [expr {[$core yMax] - 2 * $row_height}] -1


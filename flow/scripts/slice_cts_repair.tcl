# ---------------------------------------------------------------------------
# slice_cts_repair.tcl  Register file clocks, budgets and repair after the tree
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Port budgets follow the built tree from here on.
set ::clock_tree_built 1
source $::env(CTS_SDC)

# ===========================================================================
# Register file branches
# ===========================================================================
# Each gate is placed beside the clock pin of its register file.
set branches {}
foreach gate $::slice_sram_gates {
  lassign $gate name pin root
  set inst [$block findInst $name]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
    }
  }
  $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth] - round(1.0 * $dbu)}] [$box yMin]
  $inst setPlacementStatus PLACED

  set side [expr {[$box yMin] < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
  dict lappend branches "${pin}_$side" $inst
}

# Four short branches, one for each port on each row, keep the
# wire spread under a few ps. Each branch buffer stands at the middle of its
# gates and is fed from one tap of the register tree.
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set buffers {}
dict for {branch gates} $branches {
  set net    [odb::dbNet_create $block "regfile_${branch}_clk"]
  set buffer [odb::dbInst_create $block $branch_master "regfile_${branch}_clkbuf"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $gates {
    [$inst findITerm CLK] connect $net
    lassign [$inst getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
  $buffer setPlacementStatus PLACED
  dict set buffers $branch $buffer
}
detailed_placement
estimate_parasitics -placement

# Taps are the ungated nets of the tree, found from the root through
# buffers only.
set taps {}
set queue [list [$block findNet [lindex $::slice_sram_gates 0 2]]]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend taps $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Rising clock arrival at a pin in ps, measured as sign-off measures it
proc clock_arrival_ps {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc branch_macro_pins {buffer} {
  set pins {}
  foreach gate_clock [[[$buffer findITerm Y] getNet] getITerms] {
    set gate [$gate_clock getInst]
    if {$gate eq $buffer} {
      continue
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Write clocks lead the registers by 25 ps at the fast corner, where the
# write inputs' hold binds, and their setup has hundreds of ps to spare.
# Read clocks stay level with the registers at the slow corner, because
# the read address and enable are the slice's tightest setup paths and
# their hold has over 40 ps of margin.
set goals [dict create rclk {0.0 slow} wclk {25.0 fast}]
set tap_times {}
foreach corner {slow fast} {
  foreach net $taps {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      dict set tap_times $corner [$net getName] \
        [clock_arrival_ps "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $corner]
    }
  }
}

# The branch delay is first taken as 160 ps at SS and 90 ps at FF, and then
# as measured, so that later passes correct the first choice.
set branch_delay {}
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {branch buffer} $buffers {
    lassign [dict get $goals [lindex [split $branch _] 0]] advance corner
    set delay [expr {[dict exists $branch_delay $branch] ? [dict get $branch_delay $branch] : ($corner eq "slow" ? 160.0 : 90.0)}]
    set target [expr {[mean_clock_arrival clk $corner] - $advance - $delay}]
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] -> input_x input_y

    set best ""
    set best_cost 1e9
    dict for {name time} [dict get $tap_times $corner] {
      set distance 1e9
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm getInst] ne $buffer} {
          lassign [$iterm getAvgXY] -> x y
          set distance [expr {min($distance, (abs($x - $input_x) + abs($y - $input_y)) / double($dbu))}]
        }
      }
      # One picosecond of error weighs as much as 50 um of wire, since a tap
      # wire loads its net with one buffer input only.
      set cost [expr {abs($time - $target) + $distance / 50.0}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $name
      }
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$block findNet $best]
  }
  estimate_parasitics -placement

  dict for {branch buffer} $buffers {
    lassign [dict get $goals [lindex [split $branch _] 0]] advance corner
    set tap [[[$buffer findITerm A] getNet] getName]
    set sum 0.0
    set pins [branch_macro_pins $buffer]
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival_ps $pin $corner]}]
    }
    dict set branch_delay $branch [expr {$sum / [llength $pins] - [dict get $tap_times $corner $tap]}]
  }
}

# Report
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  dict for {branch buffer} $buffers {
    set tap [[[$buffer findITerm A] getNet] getName]
    foreach pin [branch_macro_pins $buffer] {
      utl::info FLW 932 [format "%-4s %-42s tap %-24s %6.1f ps ahead of the registers" \
        $corner $pin $tap [expr {$mean - [clock_arrival_ps $pin $corner]}]]
    }
  }
}

# ===========================================================================
# Scan chains and repair
# ===========================================================================
source [file join [file dirname [info script]] slice_cts_scan.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ---------------------------------------------------------------------------
# cts_post.tcl  cfg_clk insertion delay, then the shared repair
# ---------------------------------------------------------------------------
# The chains are stitched by location through flops of both clocks, and in
# shift mode both clocks are pulsed together and timed as one. The tree
# builder gives cfg_clk about 80 ps of insertion delay against about 550 ps
# for clk at SS, so every scan link from a cfg_clk flop to a clk flop missed
# hold by up to 429 ps in run 010. A chain of buffers at the cfg_clk port
# brings its registers level with the mean clk register at SS. The
# functional crossings are bounded with -ignore_clock_latency and the
# configuration port budgets follow the tree, so neither moves.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(CTS_SDC)
estimate_parasitics -placement

set delay_cell [$db findMaster $::env(CFG_CLOCK_DELAY_CELL)]
if {$delay_cell eq "NULL" || $delay_cell eq ""} {
  utl::error FLW 980 "CFG_CLOCK_DELAY_CELL $::env(CFG_CLOCK_DELAY_CELL) not found."
}

# mean_clock_arrival gives ps.
proc cfg_clock_lag {} {
  sta::worst_slack_cmd max
  expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}
}

# Adds a stage at the port end of the chain, so the chain grows away from
# the tree. The stage is made by clock_tree.tcl's driver helper, which
# centres it on the given x.
proc cfg_clock_stage {block master index x y} {
  set port_net [[$block findBTerm cfg_clk] getNet]
  set loads    [$port_net getITerms]
  set inst [::ct_driver $master "cfg_clk_delay_$index" \
    [expr {$x + [$master getWidth] / 2}] [expr {$y + $index * [$master getHeight]}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [::ct_output $inst]
  }
  [::ct_input $inst] connect $port_net
}

# Delay chain
# The first stage measures a stage's delay, and the rest are added at once.
set port_box [[$block findBTerm cfg_clk] getBBox]
set chain_x  [expr {[$port_box xMax] + round(2.0 * $dbu)}]
set chain_y  [expr {[$port_box yMax] + round(2.0 * $dbu)}]
set lag      [cfg_clock_lag]
utl::info FLW 981 [format "cfg_clk registers %.1f ps ahead of the clk registers at SS." $lag]
set stages 0
if {$lag > 0} {
  cfg_clock_stage $block $delay_cell 0 $chain_x $chain_y
  estimate_parasitics -placement
  set next     [cfg_clock_lag]
  set stage_ps [expr {$lag - $next}]
  set more     [expr {min($::env(CFG_CLOCK_DELAY_MAX) - 1, max(0, round($next / $stage_ps)))}]
  for {set stages 1} {$stages <= $more} {incr stages} {
    cfg_clock_stage $block $delay_cell $stages $chain_x $chain_y
  }
  estimate_parasitics -placement
  set lag [cfg_clock_lag]
  utl::info FLW 982 [format "cfg_clk delay chain of %d stages, %.1f ps each; cfg_clk registers now %.1f ps ahead." \
    $stages $stage_ps $lag]
}
detailed_placement

source $::env(SHARED_HOOKS)/slice_cts_repair.tcl

# Late leaves (clock_tree.tcl): how far their registers stand after the mean
# register, for the log.
set late_pins {}
foreach inst [$block getInsts] {
  if {![string match clk_late_* [$inst getName]] || [string match *_delay* [$inst getName]]} {
    continue
  }
  foreach copy_clock [[::ct_output $inst] getITerms] {
    set copy [$copy_clock getInst]
    if {$copy eq $inst} {
      continue
    }
    foreach iterm [[::ct_output $copy] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend late_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $late_pins]} {
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $late_pins {
      set sum [expr {$sum + [clock_arrival_ps $pin $corner]}]
    }
    utl::info FLW 983 [format "%s: %d late registers at %.1f ps, the mean register at %.1f ps." \
      $corner [llength $late_pins] [expr {$sum / [llength $late_pins]}] [mean_clock_arrival clk $corner]]
  }
}

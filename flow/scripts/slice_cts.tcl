# ---------------------------------------------------------------------------
# slice_cts.tcl  Clock tree settings and register file gates
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 and M5,
# so it is estimated as M5 to keep insertion delay and buffer count honest.
set_wire_rc -clock -layer M5

# ===========================================================================
# Register file gates
# ===========================================================================
# The tree builder hangs a gate that clocks a macro on a tree of its own,
# unbalanced against the registers. The gates in front of the register
# files are taken off clk here and hung on the register tree once it is
# built. Each register file clock pin loads its gate with 25 fF, which
# ICGx1 drives with about 150 ps of delay at FF, so these gates are sized up.
set db           [ord::get_db]
set gate_master  [$db findMaster ICGx4_ASAP7_75t_R]
set ::slice_sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst swapMaster $gate_master
      set clock_pin [$inst findITerm CLK]
      set root [$clock_pin getNet]
      $clock_pin disconnect
      lappend ::slice_sram_gates [list [$inst getName] [[$iterm getMTerm] getName] [$root getName]]
    }
  }
}
utl::info FLW 931 "[llength $::slice_sram_gates] register file clock gates held off the tree."

# ---------------------------------------------------------------------------
# flat_estimate.tcl  Netlist and placement parasitics of one level
# ---------------------------------------------------------------------------
# Run by openroad. Before a level is routed this stands in for the flow's
# 6_final.v and 6_final.spef, and flat_timing.tcl then refuses to sign off.
set odb     $::env(ESTIMATE_ODB)
set verilog $::env(ESTIMATE_VERILOG)
set spef    $::env(ESTIMATE_SPEF)

foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $odb

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[sta::find_liberty_cell [$master getName]] ne "NULL"} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $verilog

# Placement estimate
# The level's own wire settings are used. No SDC is read, so clock nets are
# estimated like any other net.
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $spef

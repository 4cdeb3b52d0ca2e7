# ---------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by scan flops
# ---------------------------------------------------------------------------
# The kit's scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the
# SDFH of the same drive and threshold. Both give the stored bit inverted on
# QN. The scan input is left open until the chains are stitched.
set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "No scan enable port $::env(SCAN_ENABLE_PORT)."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "No scan flop for [$master getName]."
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isSpecial] == 0} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Nothing but scan flops, clock gates and macros may hold state.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 903 "Sequential cells without scan: [lrange $plain 0 9]"
}

utl::info FLW 904 "Scan swap: $swapped flops now SDFH, scan enable on [$enable_net getName]."

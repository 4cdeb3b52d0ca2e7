# ---------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by location
# ---------------------------------------------------------------------------
# Flops are split into one horizontal band per chain, lowest band first.
# Each chain runs east through the lower half of its band and back west
# through the upper half, so that both of its ends lie near the west edge.
# SDFH has only QN, so every chain inverts at each stage.
set block     [ord::get_db_block]
set in_ports  $::env(SCAN_IN_PORTS)
set out_ports $::env(SCAN_OUT_PORTS)
set chains    [llength $in_ports]

# A chain must not end on a synchronizer's first stage, which would drive a
# port from a flop that can go metastable.
set no_end {}
if {[info exists ::env(SCAN_NO_CHAIN_END)]} {
  set no_end $::env(SCAN_NO_CHAIN_END)
}

# Scan flops by place
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
  foreach pattern $no_end {
    if {[string match $pattern [$inst getName]]} {
      lappend first_stages $inst
    }
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 911 "Only $total scan flops for $chains chains."
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

# Order
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set east  [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set members {}
  foreach flop [concat $east $west] {
    lappend members [lindex $flop 0]
  }

  set tail [expr {[llength $members] - 1}]
  set k $tail
  while {$k > 0 && [lsearch -exact $first_stages [lindex $members $tail]] >= 0} {
    incr k -1
    set held [lindex $members $k]
    lset members $k [lindex $members $tail]
    lset members $tail $held
  }
  lappend order $members
}

# Stitch
set chain 0
foreach members $order in_name $in_ports out_name $out_ports {
  set in_port [$block findBTerm $in_name]
  set out_port [$block findBTerm $out_name]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 912 "Missing scan port $in_name or $out_name."
  }

  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block $in_name]
    $in_port connect $source
  }

  foreach inst $members {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $source

    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $source
    }
  }

  # The RTL ties the port low. Drop the tie once the port has left its net.
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set drivers [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $drivers] <= 1} {
      foreach iterm $drivers {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $out_port connect $source

  utl::info FLW 913 "Scan chain $chain: $in_name, [llength $members] flops, $out_name."
  incr chain
}

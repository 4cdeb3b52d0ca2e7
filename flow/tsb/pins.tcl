# ---------------------------------------------------------------------------
# pins.tcl  Top pins by edge, layer and bus order
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

set core   [$block getCoreArea]
set slice_left  [expr {[ord::dbu_to_microns [$core xMin]] + $::env(WEST_COLUMN_WIDTH)}]
set slice_right [expr {[ord::dbu_to_microns [$core xMax]] - $::env(EAST_COLUMN_WIDTH)}]

# The bits of every port that matches one of the patterns, in pattern and bit order.
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# Spreads the pins evenly between low and high along one edge, each on the
# nearest track of its layer.
proc place_edge {bits edge layer low high} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set grid   [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set across [expr {$edge in {west east}}]
  set tracks [expr {$across ? [$grid getGridY] : [$grid getGridX]}]
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set step   [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set wire   [ord::dbu_to_microns [[[$block getTech] findLayer $layer] getWidth]]
  set count  [llength $bits]
  set pitch  [expr {($high - $low) / $count}]
  if {$pitch < 2 * $step} {
    error "$count pins on $layer at the $edge edge need [expr {2 * $step * $count}] um, have [expr {$high - $low}]"
  }
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
      west  { set location [list 0.1 $along] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.1}] $along] }
      south { set location [list $along 0.1] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - 0.1}]] }
    }
    set size [expr {$across ? [list 0.2 $wire] : [list $wire 0.2]}]
    place_pin -pin_name [lindex $bits $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# ---------------------------------------------------------------------------
# West and east edges
# ---------------------------------------------------------------------------
# The height is cut into nine bands, one for each forward-buffer register
# file (macros.tcl). A granule's fill and drain bits enter and leave the west
# edge, and its store and merged bits the east edge, in the band of its
# register file, so the 64-bit slices of the rows run straight across. The
# middle band, beside the byte-mask register file, takes the control links
# and the core clock.
proc granule_bits {bus granule} {
  set bits {}
  for {set bit [expr {64 * $granule}]} {$bit < 64 * ($granule + 1)} {incr bit} {
    set name "${bus}\[$bit\]"
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    lappend bits $name
  }
  return $bits
}

set band [expr {($height - 2.0) / 9}]
set placed {}
foreach index {0 1 2 3 4 5 6 7 8} {
  set low  [expr {1.0 + $index * $band}]
  set high [expr {$low + $band}]
  if {$index == 4} {
    set west [port_bits {
      drain_valid drain_ready drain_addr* drain_mask*
      load_valid load_ready load_addr* load_tag*
      clk rst_n
      verdict_valid verdict_replay verdict_tag* verdict_mask*
      fill_valid fill_ready fill_tag*
    }]
    set east [port_bits {
      store_valid store_ready store_addr* store_mask*
      merged_valid merged_ready merged_tag*
    }]
  } else {
    set granule [expr {$index < 4 ? $index : $index - 1}]
    set west [concat [granule_bits drain_data $granule] [granule_bits fill_data $granule]]
    set east [concat [granule_bits store_data $granule] [granule_bits merged_data $granule]]
  }
  place_edge $west west M4 $low $high
  place_edge $east east M6 $low $high
  lappend placed {*}$west {*}$east
}

# ---------------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------------
set control [port_bits {
  cfg_clk cfg_rst_n cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata*
  scan_en scan_in* scan_out*
}]
place_edge $control south M7 1.0 [expr {$slice_left - 1.0}]

# ---------------------------------------------------------------------------
# Passing bus
# ---------------------------------------------------------------------------
# Each bit enters and leaves at the same x, so the bus runs straight up M7
# over the slices.
place_edge [port_bits pass_in*]  south M7 [expr {$slice_left + 0.5}] [expr {$slice_right - 0.5}]
place_edge [port_bits pass_out*] north M7 [expr {$slice_left + 0.5}] [expr {$slice_right - 0.5}]

# ---------------------------------------------------------------------------
# Completeness
# ---------------------------------------------------------------------------
lappend placed {*}$control {*}[port_bits {pass_in* pass_out*}]
set missing [lmap bterm [$block getBTerms] {
  if {[$bterm getName] in $placed} continue
  $bterm getName
}]
if {[llength $missing]} {
  error "ports without a place: [lrange $missing 0 9]"
}

# ---------------------------------------------------------------------------
# macros.tcl  Slice stack, forward buffer column and bus stages
# ---------------------------------------------------------------------------
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set left   [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right  [ord::dbu_to_microns [$core xMax]]
set height [ord::dbu_to_microns [$core dy]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Instances of one master, in name order.
proc instances_of {master_name count} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set inst
  }]
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  set block [ord::get_db_block]
  return [lmap name [lsort -dictionary [lmap inst $found {$inst getName}]] {$block findInst $name}]
}

proc place_fixed {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# u_slice0 sits on the south band and u_slice3 at the top of the stack, all
# in R0, so the load, verdict and read-row pins face the west column and the
# store pins face the east column.
set slices [instances_of tsb_slice 4]
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]
source [file join [file dirname [info script]] geometry.tcl]

foreach slice $slices {
  place_fixed $slice [expr {$left + $::env(WEST_COLUMN_WIDTH)}] \
    [expr {$bottom + $south_band + [lsearch $slices $slice] * $pitch_y}]
}

# ---------------------------------------------------------------------------
# Forward buffer
# ---------------------------------------------------------------------------
# The nine register files stand in one column against the east edge, in R0,
# so their pins face the merge logic. Each is centred in its ninth of the
# height, data granules 0 to 3 below the byte mask and 4 to 7 above it, the
# same bands that the fill, merged, store and drain pins of each granule
# take on the edges (pins.tcl).
set by_name [instances_of fakeregfile_64x64 9]
set rams [concat [lrange $by_name 0 3] [lrange $by_name 8 8] [lrange $by_name 4 7]]
set ram_master [[lindex $rams 0] getMaster]
set ram_x      [expr {$right - [ord::dbu_to_microns [$ram_master getWidth]]}]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set band       [expr {$height / [llength $rams]}]

foreach ram $rams {
  set y [expr {[lsearch $rams $ram] * $band + ($band - $ram_height) / 2}]
  place_fixed $ram $ram_x [expr {$bottom + floor($y / $row_height) * $row_height}]

  # Pin channel on the west side. Soft, so that hold and repair buffers may
  # still go in.
  set box [$ram getBBox]
  set channel [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $::env(REGFILE_PIN_CHANNEL)]}] [$box yMin] [$box xMin] [$box yMax]]
  $channel setSoft
}

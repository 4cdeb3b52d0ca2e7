# ---------------------------------------------------------------------------
# slice_floorplan.tcl  Register file rows and pins of the slice
# ---------------------------------------------------------------------------
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set site    [[lindex [$block getRows] 0] getSite]
set site_w  [$site getWidth]
set row_h   [$site getHeight]
set channel [expr {round($::env(SLICE_SRAM_CHANNEL) * $dbu)}]
set clear   [expr {round($::env(SLICE_SRAM_CLEAR) * $dbu)}]

set m4        [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_pitch  [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]

# ===========================================================================
# Register files
# ===========================================================================
# Each register file serves one 8-byte granule. Its column is found from the
# data flow, by following its read data forward to the read_data port bits.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set votes {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^read_data\[(\d+)\]$} [$bterm getName] -> bit]} {
          dict incr votes [expr {$bit / 64}]
        }
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $cell]} {
          continue
        }
        dict set seen $cell 1
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {![dict size $votes]} {
    utl::error FLW 921 "[$inst getName] reaches no read_data bit."
  }
  set granule [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  lappend columns [list $granule $inst]
}
set columns [lsort -integer -index 0 $columns]
if {[llength [lsort -unique -index 0 $columns]] != [llength $columns]} {
  utl::error FLW 922 "Two register files serve one granule: $columns"
}

# Two rows in R0, the upper granules along the north edge and the lower ones
# along the south edge, so that the logic band between them is about as tall
# as it is wide. Each row's bottom lies on a cell row boundary and puts the
# macro pins on M4 tracks.
set master   [[lindex $columns 0 1] getMaster]
set width    [$master getWidth]
set height   [$master getHeight]
set per_row  [expr {[llength $columns] / 2}]
set step     [expr {(($width + $channel + $site_w - 1) / $site_w) * $site_w}]
set first_x  [expr {[$die xMin] + (($clear + $channel + $site_w - 1) / $site_w) * $site_w}]
set pin_y    [[[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getBBox] yCenter]
set north_y  [expr {[$core yMin] + (([$core yMax] - $height - [$core yMin]) / $row_h) * $row_h}]
while {($north_y + $pin_y - [lindex $m4_tracks 0]) % $m4_pitch != 0} {
  incr north_y -$row_h
}
set south_y  [$core yMin]
while {($south_y + $pin_y - [lindex $m4_tracks 0]) % $m4_pitch != 0} {
  incr south_y $row_h
}

set last_x [expr {$first_x + ($per_row - 1) * $step + $width}]
if {$last_x > [$die xMax] - $clear} {
  utl::error FLW 923 "Register file row ends [expr {([$die xMax] - $last_x) / double($dbu)}] um from the east edge."
}

set index 0
foreach column $columns {
  lassign $column granule inst
  if {$index < $per_row} {
    set y $south_y
  } else {
    set y $north_y
  }
  set x [expr {$first_x + ($index % $per_row) * $step}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 924 "Granule $granule: [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]."

  # Pin channel on the west side. Soft, so that repair buffers may still go in.
  set blockage [odb::dbBlockage_create $block [expr {$x - $channel}] $y $x [expr {$y + $height}]]
  $blockage setSoft
  incr index
}

# ===========================================================================
# Pins
# ===========================================================================
# Every signal pin is on M4. The groups run from north to south in the order
# listed, so that the upper granules' data faces the north row and the lower
# granules' data the south row, and they are spread over the logic band at up
# to two tracks a pin.
set upper_read  {^read_data\[(2(5[6-9]|[6-9][0-9])|[34][0-9][0-9]|50[0-9]|51[01])\]$}
set upper_store {^store_data\[(2(5[6-9]|[6-9][0-9])|[34][0-9][0-9]|50[0-9]|51[01])\]$}
set upper_mask  {^store_mask\[(3[2-9]|[45][0-9]|6[0-3])\]$}
set west_groups [list \
  [list $upper_read] \
  {verdict_} \
  {drain_(valid|empty|slot|addr|mask|eligible)} \
  {^clk$ ^rst_n$} \
  {load_} \
  {drain_(grant|done)} \
  {forward_enable drain_enable flush watermark age_limit occupancy} \
  {scan_} \
  {^read_data}]
set east_groups [list \
  [list $upper_store] \
  [list $upper_mask] \
  {store_(valid|addr)} \
  {store_space} \
  {^store_mask} \
  {^store_data}]
set group_gap   4
set pin_depth   [expr {round(0.192 * $dbu)}]
set pin_width   [$m4 getWidth]
set band_top    [expr {$north_y - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set band_bottom [expr {$south_y + $height + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set top_track    [expr {[lsearch -sorted -integer -bisect $m4_tracks $band_top]}]
set bottom_track [expr {[lsearch -sorted -integer -bisect $m4_tracks $band_bottom] + 1}]

set placed {}
foreach {edge groups} [list west $west_groups east $east_groups] {
  set order {}
  foreach group $groups {
    set members {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach pattern $group {
        if {[regexp $pattern $name]} {
          lappend members $name
          dict set placed $name $edge
          break
        }
      }
    }
    lappend order [lsort -dictionary -decreasing $members]
  }

  set count 0
  foreach members $order {
    incr count [llength $members]
  }
  set slots [expr {$count + $group_gap * ([llength $order] - 1)}]
  set spacing [expr {min(2, ($top_track - $bottom_track) / $slots)}]
  if {$spacing < 1} {
    utl::error FLW 925 "The $edge pins do not fit on the logic band."
  }
  set track [expr {($top_track + $bottom_track + $slots * $spacing) / 2}]

  if {$edge eq "west"} {
    set x [expr {[$die xMin] + $pin_depth / 2}]
  } else {
    set x [expr {[$die xMax] - $pin_depth / 2}]
  }
  foreach members $order {
    foreach name $members {
      place_pin -pin_name $name -layer M4 -force_to_die_boundary \
        -location [list [expr {$x / double($dbu)}] [expr {[lindex $m4_tracks $track] / double($dbu)}]] \
        -pin_size [list [expr {$pin_depth / double($dbu)}] [expr {$pin_width / double($dbu)}]]
      incr track -$spacing
    }
    incr track [expr {-$group_gap * $spacing}]
  }
  utl::info FLW 927 "$count pins on the $edge edge at $spacing tracks a pin."
}

# Every signal pin must have found an edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 928 "Pin [$bterm getName] belongs to no group."
  }
}

# ---------------------------------------------------------------------------
# outline.tcl  Top outline derived from the slice abstract
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# Rows don't exist yet, so the site comes from the library.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# ---------------------------------------------------------------------------
# Slice size
# ---------------------------------------------------------------------------
set slice_masters [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "tsb_slice"} continue
  set master
}]]
if {[llength $slice_masters] != 1} {
  error "expected one tsb_slice master, found [llength $slice_masters]"
}
set slice_width  [ord::dbu_to_microns [[lindex $slice_masters 0] getWidth]]
set slice_height [ord::dbu_to_microns [[lindex $slice_masters 0] getHeight]]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] geometry.tcl]
set core_width   [expr {ceil(($::env(WEST_COLUMN_WIDTH) + $slice_width + $::env(EAST_COLUMN_WIDTH)) / $site_width) * $site_width}]
set north_band   [expr {ceil($::env(NORTH_BAND_HEIGHT) / $row_height) * $row_height}]
set core_height  [expr {$south_band + 3 * $pitch_y + $slice_height + $north_band}]

# The margin keeps the edge rails and their vias inside the die.
set margin $::env(CORE_MARGIN)
set width  [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Outline %.3f x %.3f um (ratio %.2f), slice %.3f x %.3f um, channel %.3f um" \
  $width $height [expr {$height / $width}] $slice_width $slice_height $channel_y]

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
# Slices stand on the row grid, so the channel is the largest whole number of
# rows that keeps it within SLICE_CHANNEL.
set slice_pitch [expr {floor(($slice_height + $::env(SLICE_CHANNEL)) / $row_height) * $row_height}]
set core_width  [expr {ceil(($::env(WEST_COLUMN_WIDTH) + $slice_width + $::env(EAST_COLUMN_WIDTH)) / $site_width) * $site_width}]
set core_height [expr {ceil((3 * $slice_pitch + $slice_height) / $row_height) * $row_height}]

# The margin keeps the edge rails and their vias inside the die.
set margin $::env(CORE_MARGIN)
set width  [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Outline %.3f x %.3f um (ratio %.2f), slice %.3f x %.3f um, channel %.3f um" \
  $width $height [expr {$height / $width}] $slice_width $slice_height [expr {$slice_pitch - $slice_height}]]

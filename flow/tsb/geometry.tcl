# ---------------------------------------------------------------------------
# geometry.tcl  Slice array pitches and channels
# ---------------------------------------------------------------------------
# Needs slice_width, slice_height, site_width and row_height in um.

# The slices stand in two columns of two. The slice pitch in y is a whole
# number of M8 periods, so that every slice meets the top's M8 straps at the
# same places, and the channels are what that pitch leaves.
set period       $::env(M8_PERIOD)
set pitch_y      [expr {ceil($slice_height / $period) * $period}]
set channel_y    [expr {$pitch_y - $slice_height}]
set channel_x    [expr {round($::env(SLICE_CHANNEL) / $site_width) * $site_width}]
if {$channel_y > $::env(SLICE_CHANNEL_MAX) || $channel_x > $::env(SLICE_CHANNEL_MAX)} {
  error [format "slice channels %.3f and %.3f um exceed %.1f um" $channel_x $channel_y $::env(SLICE_CHANNEL_MAX)]
}
set pitch_x      [expr {$slice_width + $channel_x}]
set slices_width [expr {$slice_width + $pitch_x}]
set south_band   [expr {round($::env(SOUTH_BAND_HEIGHT) / $period) * $period}]

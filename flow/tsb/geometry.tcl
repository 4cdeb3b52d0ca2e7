# ---------------------------------------------------------------------------
# geometry.tcl  Slice stack pitch and channels
# ---------------------------------------------------------------------------
# Needs slice_height in um.

# The slices stand in one column. The slice pitch is a whole number of M8
# periods, so that every slice meets the top's M8 straps at the same places,
# and the channel is what that pitch leaves.
set period       $::env(M8_PERIOD)
set pitch_y      [expr {ceil(($slice_height + $::env(SLICE_CHANNEL)) / $period - 1e-6) * $period}]
set channel_y    [expr {$pitch_y - $slice_height}]
if {$channel_y > $::env(SLICE_CHANNEL_MAX)} {
  error [format "slice channel %.3f um exceeds %.1f um" $channel_y $::env(SLICE_CHANNEL_MAX)]
}
set south_band   [expr {round($::env(SOUTH_BAND_HEIGHT) / $period) * $period}]

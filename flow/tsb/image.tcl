# ---------------------------------------------------------------------------
# image.tcl  Picture of the placed or routed top
# ---------------------------------------------------------------------------
read_db $::env(IMAGE_ODB)

# The viewer draws only once it has started, so the picture is taken by the
# commands that it runs at start-up.
gui::show [join [list \
  "gui::fit" \
  "gui::set_display_controls {*} visible false" \
  "gui::set_display_controls {Layers/*} visible true" \
  "gui::set_display_controls {Layers/M1} visible false" \
  "gui::set_display_controls {Layers/M2} visible false" \
  "gui::set_display_controls {Instances/*} visible true" \
  "gui::set_display_controls {Instances/Physical/*} visible false" \
  "gui::set_display_controls {Shape Types/*} visible true" \
  "gui::set_display_controls {Misc/Scale bar} visible true" \
  "save_image -resolution 0.2 $::env(IMAGE_PNG)"] "\n"] false

# ---------------------------------------------------------------------------
# slice_image.py  Picture of the placed or routed slice
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r flow/scripts/slice_image.py -rd layout=DEF -rd lefs="LEF ..." -rd png=PNG [-rd view=routed]
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout, options, False)
view.max_hier()

# Placed: cell outlines, register files, pin channels, pins and supply straps
# Routed: signal layers, register file outlines and supply straps
routed = globals().get("view_name", "placed") == "routed"
if routed:
  colours = {
    "OUTLINE": 0xbdbdbd,
    "M2":      0x1e88e5,
    "M3":      0x43a047,
    "M4":      0xe53935,
    "M5":      0x8e24aa,
    "M4.OBS":  0x00acc1,
  }
else:
  colours = {
    "OUTLINE":       0x2e7d32,
    "M4.OBS":        0x00acc1,
    "PLACEMENT_BLK": 0xffb300,
    "M4.PIN":        0xd81b60,
    "M5":            0x5c6bc0,
  }
for layer in view.each_layer():
  name = layer.source.split(" ")[0].split("@")[0]
  layer.visible = name in colours
  if name in colours:
    layer.fill_color = colours[name]
    layer.frame_color = colours[name]
    if routed:
      layer.dither_pattern = 0 if name.startswith("M") and len(name) == 2 else 1
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 880, 1600)

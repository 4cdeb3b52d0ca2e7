# ---------------------------------------------------------------------------
# slice_image.py  Picture of the placed slice
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r flow/scripts/slice_image.py -rd layout=DEF -rd lefs="LEF ..." -rd png=PNG
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout, options, False)
view.max_hier()

# Cell outlines, register files, pin channels, pins and supply straps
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
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1600, 880)

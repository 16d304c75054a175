"""Render a placed or routed DEF to a PNG with KLayout, for the run records."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 6:
    sys.exit("usage: layout_picture.py DEF PNG WIDTH HEIGHT LEF [LEF ...]")

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[5:]
width, height = int(sys.argv[3]), int(sys.argv[4])

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()

# PICTURE_LAYERS names the layers to show, for example the routing layers only
shown = [name for name in os.environ.get("PICTURE_LAYERS", "").split() if name]
if shown:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source_name or properties.name or properties.source
        properties.visible = any(name.startswith(entry) for entry in shown)
        layer.next()
view.zoom_fit()
view.save_image(png_path, width, height)
print(f"wrote {png_path}")

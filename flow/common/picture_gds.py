# ============================================================================
# picture_gds.py : picture of a level's routed GDS
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]
width = int(os.environ.get("PICTURE_WIDTH", "800"))

# Cells show by their M1, wires by M2 to M5; M6 to M9 carry mostly the
# supply straps, which would cover everything below them
layers = [
    ("19/0", 0x505050, 0),
    ("20/0", 0x3060c0, 2),
    ("30/0", 0x30a050, 2),
    ("40/0", 0xc04040, 2),
    ("50/0", 0xd0b030, 3),
]

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")
for key in ("text-visible", "ghost-cells-visible"):
    view.set_config(key, "false")
view.load_layout(gds, False)
view.max_hier()

view.clear_layers()
for source, color, pattern in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{source}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = 0
    view.insert_layer(view.end_layers(), node)

bbox = view.cellview(0).cell.dbbox()
height = int(width * bbox.height() / bbox.width())
view.resize(width, height)
view.zoom_box(bbox)
view.save_image(picture, width, height)
if not os.path.exists(picture) or not os.path.getsize(picture):
    sys.exit(f"no picture written to {picture}")

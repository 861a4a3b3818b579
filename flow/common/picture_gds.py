# ============================================================================
# picture_gds.py : picture of a level's routed GDS
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]
width = int(os.environ.get("PICTURE_WIDTH", "800"))

# Optional marks: the instances that an ECO report names, placed as the DEF
# places them
mark_def, mark_report = (sys.argv[3:5] + [None, None])[:2]

# Cells show by their M1, wires by M2 to M5; M6 to M9 carry mostly the
# supply straps, which would cover everything below them
layers = [
    ("19/0", 0x505050, 0),
    ("20/0", 0x3060c0, 2),
    ("30/0", 0x30a050, 2),
    ("40/0", 0xc04040, 2),
    ("50/0", 0xd0b030, 3),
]

def marked_boxes(layout):
    names = set()
    with open(mark_report) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 2:
                names.add(fields[1])
    boxes = []
    units = None
    with open(mark_def) as design:
        for line in design:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
            if found and found.group(1) in names:
                master = layout.cell(found.group(2))
                if master is None:
                    sys.exit(f"no cell {found.group(2)} in {gds}")
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                size = master.dbbox()
                boxes.append(db.DBox(x, y, x + size.width(), y + size.height()).enlarged(1.5, 1.5))
    if len(boxes) != len(names):
        sys.exit(f"{len(names)} instances in {mark_report}, {len(boxes)} placed in {mark_def}")
    return boxes


view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#000000")
for key in ("text-visible", "ghost-cells-visible"):
    view.set_config(key, "false")
view.load_layout(gds, False)
view.max_hier()

if mark_report:
    layout = view.cellview(0).layout()
    mark_layer = layout.layer(999, 0)
    top = view.cellview(0).cell
    for box in marked_boxes(layout):
        top.shapes(mark_layer).insert(box)
    layers.append(("999/0", 0xff00ff, 0))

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

#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : windows read by several drc draws of one layout
# ============================================================================

import json
import re
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"FAIL  klayout module: {error}")
    sys.exit(1)

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")

# The die's boundary layer spans the whole die in every clip
BOUNDARY_LAYER = 235

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL  {text}")


# Two clips of one layout are taken as the same window when the extent of
# every layer agrees. The clip keeps each shape that touches its window
# whole, so two windows give equal extents only on an empty die area.
def signature(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.bbox_per_layer(index)
        if box.empty() or info.layer == BOUNDARY_LAYER:
            continue
        extents.append((info.layer, info.datatype,
                        box.left, box.bottom, box.right, box.top))
    return tuple(sorted(extents))


def read_draw(folder):
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{folder.name}: {error}")
        return None
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{folder.name}: no drc check in report.json")
        return None
    if drc.get("status") != "pass":
        fail(f"{folder.name}: drc status is {drc.get('status')}")
        return None
    counts = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{folder.name}: no note of the windows read")
        return None
    read_count, die_count = int(counts[0].group(1)), int(counts[0].group(2))
    # The top's draw also reads the partitions' GDS
    gds = tuple(sorted(value for key, value in report.get("inputs", {}).items()
                       if key.endswith(".gds")))
    if not gds:
        fail(f"{folder.name}: no GDS input in report.json")
        return None
    clips = sorted((folder / "drc").glob("window*.gds"))
    if len(clips) != read_count:
        fail(f"{folder.name}: {len(clips)} clips against {read_count} in the note")
        return None
    signatures = [signature(clip) for clip in clips]
    if len(set(signatures)) != len(signatures):
        fail(f"{folder.name}: two clips of one draw share a signature")
        return None
    return gds, die_count, set(signatures)


def main(folders):
    if not folders:
        fail("no draw folders given")
        return
    union = set()
    layout_hash = None
    print(f"{'Draw':<28} {'Read':>5} {'New':>5} {'Union':>11}")
    for name in folders:
        folder = Path(name)
        draw = read_draw(folder)
        if draw is None:
            continue
        gds, die_count, signatures = draw
        if layout_hash is None:
            layout_hash = gds
        elif gds != layout_hash:
            fail(f"{folder.name}: read another GDS ({gds[0][:12]})")
            continue
        new = len(signatures - union)
        union |= signatures
        print(f"{folder.name:<28} {len(signatures):>5} {new:>5} "
              f"{len(union):>5} of {die_count}")
    for value in layout_hash or ():
        print(f"GDS sha256 {value}")


main(sys.argv[1:])
if failures:
    print(f"drc_windows: {failures} failed")
    sys.exit(1)

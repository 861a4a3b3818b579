#!/usr/bin/env python3
# ============================================================================
# make_cases.py : small DEFs for the disturbance and supply checks
# ============================================================================

import sys
from pathlib import Path

CELLS = 40
MASTERS = ("INVx1_ASAP7_75t_R", "AO21x1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_L", "SDFHx1_ASAP7_75t_R")

VIA = "    - VIA12_1 + RECT M1 ( -9 -9 ) ( 9 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -9 -9 ) ( 9 9 ) ;"


def cells():
    placed = {}
    for index in range(CELLS):
        placed[f"u_cell{index}"] = [MASTERS[index % len(MASTERS)], 1080 + 540 * (index % 10), 1080 + 270 * (index // 10), "N"]
    return placed


def supply(straps):
    lines = ["SPECIALNETS 2 ;"]
    for net, offset in (("VDD", 0), ("VSS", 2700)):
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        first = True
        for x, via in straps:
            keyword = "+ ROUTED" if first else "NEW"
            lines.append(f"      {keyword} M5 120 + SHAPE STRIPE ( {x + offset} 1080 ) ( {x + offset} 4320 )")
            if via:
                lines.append(f"      NEW M1 0 ( {x + offset} 1080 ) VIA12_1")
            first = False
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")
    return lines


def write(path, placed, straps, cut=False):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN case_block ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 8000 5000 ) ;",
        "VIAS 1 ;",
        VIA,
        "END VIAS",
        f"COMPONENTS {len(placed) + 2} ;",
        "    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 7000 1080 ) N ;",
        "    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 7200 1080 ) N ;",
    ]
    for name, (master, x, y, orient) in placed.items():
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    if cut:
        path.write_text("\n".join(lines[:-len(placed) // 2]) + "\n")
        return
    lines.append("END COMPONENTS")
    lines += supply(straps)
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    straps = [(1000 + 1080 * index, True) for index in range(5)]

    write(folder / "frozen.def", cells(), straps)

    # One resized cell of 40: 2.5%, within 3%
    within = cells()
    within["u_cell0"][0] = "INVx2_ASAP7_75t_R"
    write(folder / "within.def", within, straps)

    # One cell of each kind changed: 4 of 40 is 10%
    over = cells()
    over["u_cell1"][0] = "AO21x2_ASAP7_75t_R"
    over["u_cell2"][0] = "NAND2xp5_ASAP7_75t_SL"
    over["u_cell3"][1] += 54
    over["eco_buffer0"] = ["BUFx2_ASAP7_75t_R", 6000, 1080, "N"]
    write(folder / "over_limit.def", over, straps)

    write(folder / "truncated.def", cells(), straps, cut=True)

    # A strap moved by one site and one via left out
    moved = [(x + 54 if index == 2 else x, index != 4) for index, (x, via) in enumerate(straps)]
    write(folder / "supply_moved.def", cells(), moved)


if __name__ == "__main__":
    main()

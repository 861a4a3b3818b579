#!/usr/bin/env python3
# ============================================================================
# pin_table.py : integration tables from the final layouts
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")
PARTITIONS = ("msg_unit", "node_slice")


def fail(text):
    sys.exit(f"pin_table: {text}")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]


def read_def(path, partitions=()):
    layout = {"pins": {}, "rows": [], "blocks": [], "stripes": {}}
    section, entry = None, []
    try:
        file = open(path)
    except OSError as error:
        fail(str(error))
    with file:
        for line in file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = numbers(text)[0]
            elif text.startswith("DIEAREA"):
                layout["die"] = numbers(text)
            elif text.startswith("ROW "):
                fields = text.split()
                layout["rows"].append((float(fields[3]), float(fields[4]), float(fields[7]), float(fields[11])))
            elif re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+", text):
                section = text.split()[0]
            elif text.startswith("END "):
                if section == "PINS" and entry:
                    pin(layout, " ".join(entry))
                section, entry = None, []
            elif section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                if fields[2] in partitions:
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    layout["blocks"].append((fields[1], fields[2], float(place.group(1)), float(place.group(2)), place.group(3)))
            elif section == "PINS":
                if text.startswith("- ") and entry:
                    pin(layout, " ".join(entry))
                    entry = []
                entry.append(text)
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                stripe = re.search(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", text)
                if stripe:
                    layout["stripes"].setdefault((net, stripe.group(1)), []).append(
                        (float(stripe.group(2)), float(stripe.group(3)), float(stripe.group(4))))
            elif section == "NETS":
                break
    for key in ("dbu", "die"):
        if key not in layout:
            fail(f"{path} has no {key}")
    if not layout["rows"] or not layout["pins"]:
        fail(f"{path} has no rows or no pins")
    return layout


def pin(layout, text):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
    if not layers or not place:
        fail(f"pin {name} has no layer or no place")
    layout["pins"][name] = {
        "direction": direction.group(1).lower() if direction else "inout",
        "use": use.group(1) if use else "SIGNAL",
        "layers": sorted({layer[0] for layer in layers}),
        "x": float(place.group(1)),
        "y": float(place.group(2)),
    }


def microns(layout, value):
    return value / layout["dbu"]


def outline(layout):
    x0, y0, x1, y1 = (microns(layout, value) for value in layout["die"])
    ys = sorted({row[1] for row in layout["rows"]})
    height = min((upper - lower for lower, upper in zip(ys, ys[1:]) if upper > lower), default=0.0)
    left = min(row[0] for row in layout["rows"])
    right = max(row[0] + row[2] * row[3] for row in layout["rows"])
    core = (microns(layout, left), microns(layout, ys[0]), microns(layout, right), microns(layout, ys[-1] + height))
    return (x0, y0, x1, y1), core


def edge_of(layout, item):
    x0, y0, x1, y1 = outline(layout)[0]
    x, y = microns(layout, item["x"]), microns(layout, item["y"])
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def bus(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def outline_part(top, partitions, runs):
    rows = []
    for name, layout in [("kullun_e2e", top)] + sorted(partitions.items()):
        (x0, y0, x1, y1), (c0, d0, c1, d1) = outline(layout)
        rows.append((name, f"{x1 - x0:.3f} x {y1 - y0:.3f}", f"{c1 - c0:.2f} x {d1 - d0:.2f}", f"({c0:.2f}, {d0:.2f})",
                     f"{(c1 - c0) * (d1 - d0):,.0f}", runs[name]))
    lines = ["The following table gives the outline and core of each level, with the layout run that gave",
             "them. The core is the extent of the placement rows, and its origin is given from the lower",
             "left corner of the die.", ""]
    lines += table(("Level", "Die (um)", "Core (um)", "Core origin (um)", "Core (um2)", "Run"), rows)
    placed = [(name, master, f"({microns(top, x):.3f}, {microns(top, y):.3f})", orient)
              for name, master, x, y, orient in sorted(top["blocks"])]
    lines += [f"The partitions are placed in the top of {runs['kullun_e2e']} as the following table gives.", ""]
    lines += table(("Instance", "Level", "Origin (um)", "Orientation"), placed)
    return lines


def pin_part(top, partitions):
    groups = {}
    for name, item in top["pins"].items():
        if item["use"] in ("POWER", "GROUND"):
            continue
        base, index = bus(name)
        edge = edge_of(top, item)
        along = microns(top, item["y"] if edge in ("west", "east") else item["x"])
        group = groups.setdefault((edge, base), {"direction": item["direction"], "bits": 0, "layers": set(), "span": []})
        group["bits"] += 1
        group["layers"].update(item["layers"])
        group["span"].append(along)
    rows = []
    for edge in EDGES:
        members = sorted((value["span"] and min(value["span"]), base, value) for (side, base), value in groups.items() if side == edge)
        for _, base, value in members:
            rows.append((edge, base, value["direction"], value["bits"], " ".join(sorted(value["layers"])),
                         f"{min(value['span']):.3f}", f"{max(value['span']):.3f}"))
    lines = ["The following table lists the top's signal pins by edge, west to east along the north and south",
             "edges and south to north along the west and east edges. The layers of a bus are those of all its",
             "bits, which alternate on the west and east edges.", ""]
    lines += table(("Edge", "Port", "Dir", "Bits", "Layers", "From (um)", "To (um)"), rows)

    counts = []
    for name, layout in [("kullun_e2e", top)] + sorted(partitions.items()):
        tally = {edge: 0 for edge in EDGES}
        layers = {edge: set() for edge in EDGES}
        for item in layout["pins"].values():
            if item["use"] in ("POWER", "GROUND"):
                continue
            edge = edge_of(layout, item)
            tally[edge] += 1
            layers[edge].update(item["layers"])
        counts.append((name, *(f"{tally[edge]} ({' '.join(sorted(layers[edge]))})" if tally[edge] else "0" for edge in EDGES),
                       sum(tally.values())))
    lines += ["The following table counts the signal pins of each level by edge, with their layers, in the",
              "level's own orientation. The south slices are mirrored about the x axis in the top.", ""]
    lines += table(("Level", "West", "North", "East", "South", "Total"), counts)
    return lines


def supply_part(top, partitions, sources, volts, powers):
    rows = []
    for name, layout in sorted(partitions.items()):
        for net in ("VDD", "VSS"):
            item = layout["pins"].get(net)
            if not item:
                fail(f"{name} has no supply pin {net}")
            rows.append((name, net, " ".join(item["layers"]), "pins on the partition's core straps"))
    for net in ("VDD", "VSS"):
        stripes = top["stripes"].get((net, "M9"), [])
        if not stripes:
            fail(f"the top has no M9 straps on {net}")
        widths = sorted({microns(top, width) for width, _, _ in stripes})
        rows.append(("kullun_e2e", net, "M9", f"{len(stripes)} straps {' and '.join(f'{width:g}' for width in widths)} um wide"))
    lines = ["The following table gives the supply pins of each level.", ""]
    lines += table(("Level", "Rail", "Layer", "Shapes"), rows)

    sites_rows = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            fail(f"the sources file has no feed points for {net}")
        columns = clusters(sorted({x for x, _ in points}), 8.5)
        spans = clusters(sorted({y for _, y in points}), 2.5)
        sites = {(column, span) for x, y in points for column in range(len(columns)) for span in range(len(spans))
                 if columns[column][0] <= x <= columns[column][-1] and spans[span][0] <= y <= spans[span][-1]}
        centres = ", ".join(f"{(group[0] + group[-1]) / 2:.2f}" if len(group) > 1 else f"{group[0]:.2f} (one strap)"
                            for group in columns)
        heights = ", ".join(f"{group[0]:.2f}-{group[-1]:.2f}" for group in spans)
        sites_rows.append((net, len(points), len(sites), centres, heights,
                           *(f"{power_mw / volts / len(sites):.2f}" for _, power_mw, _ in powers)))
    lines += ["The grid is fed at bump sites on the M9 straps. The following table gives each rail's sites as",
              "columns (pad centre, midway between the two straps under it) and rows (the span of the feed",
              f"points under each pad), and the mean current a site at {volts:.2f} V for the power of each",
              "revision given below.", ""]
    lines += table(("Rail", "Feed points", "Sites", "Columns x (um)", "Rows y (um)",
                    *(f"mA a site {revision}" for revision, _, _ in powers)), sites_rows)
    lines += ["The following table gives the top's sign-off power of each revision at the typical corner",
              "on the sustained workload, with the current of each rail.", ""]
    lines += table(("Revision", "Power (mW)", "mA a rail", "Run"),
                   [(revision, f"{power_mw:.2f}", f"{power_mw / volts:.1f}", run) for revision, power_mw, run in powers])
    return lines


def clusters(values, gap):
    groups = []
    for value in values:
        if groups and value - groups[-1][-1] <= gap:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def clock_part(summary, run):
    clocks, partitions = [], []
    for line in summary.splitlines():
        fields = line.split()
        if len(fields) >= 11 and fields[1] == "clock" and fields[5] == "insertion_mean_ps":
            clocks.append((fields[2], fields[0], fields[4], fields[6], fields[8], fields[10]))
        elif len(fields) >= 8 and fields[1] == "partition" and fields[3] == "pin_ps":
            partitions.append((fields[2], fields[0], fields[4], fields[6], fields[8]))
    if not clocks or not partitions:
        fail("the summary report gives no clock or partition latency")
    lines = [f"The following table gives the top's clock insertion delay at its own registers from the final",
             f"report of {run}, with clocks propagated over the extracted wires.", ""]
    lines += table(("Clock", "Corner", "Registers", "Mean (ps)", "Min (ps)", "Max (ps)"), clocks)
    lines += ["The following table gives the arrival at each partition's clock pin and the mean at its",
              "registers, which is the pin arrival plus the partition's own register latency from an undriven",
              "clock pin. The last column is that mean less the top's register mean, negative where the",
              "partition's registers are clocked earlier.", ""]
    lines += table(("Instance", "Corner", "Pin (ps)", "Registers (ps)", "From top mean (ps)"), partitions)
    return lines


def read_sources(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(str(error))
    found = {}
    for net, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
        found[net] = [(float(x), float(y)) for x, y in re.findall(r'\["M9",\s*([0-9.]+),\s*([0-9.]+)\]', body)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", action="append", default=[], help="LEVEL=PATH")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--power", action="append", default=[], help="REVISION=MW=RUN")
    parser.add_argument("--power-volts", type=float, required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    runs = dict(pair.split("=", 1) for pair in arguments.run if "=" in pair)
    powers = []
    for entry in arguments.power:
        fields = entry.split("=", 2)
        if len(fields) != 3 or not fields[2]:
            fail(f"--power takes REVISION=MW=RUN, not {entry}")
        try:
            powers.append((fields[0], float(fields[1]), fields[2]))
        except ValueError:
            fail(f"--power takes a number of mW, not {fields[1]}")
    if not powers:
        fail("--power REVISION=MW=RUN is needed at least once")
    if set(runs) != set(PARTITIONS) | {"kullun_e2e"}:
        fail("--run LEVEL=RUN is needed for every level")

    top = read_def(arguments.top_def, PARTITIONS)
    partitions = {}
    for pair in arguments.partition_def:
        level, _, path = pair.partition("=")
        if level not in PARTITIONS or not path:
            fail(f"--partition-def takes LEVEL=PATH, not {pair}")
        partitions[level] = read_def(path)
    if set(partitions) != set(PARTITIONS):
        fail(f"--partition-def needed for {' and '.join(PARTITIONS)}")
    if len(top["blocks"]) != 5:
        fail(f"the top places {len(top['blocks'])} partitions, not 5")
    try:
        summary = Path(arguments.summary).read_text()
    except OSError as error:
        fail(str(error))

    output = Path(arguments.output)
    lines = ["..",
             "   " + "=" * 76,
             f"   {output.name} : integration tables from the final layouts",
             "   " + "=" * 76,
             "",
             "..",
             "   Generated by scripts/pin_table.py (make integration-pins) from the final",
             "   DEF of each level, the top's final report and its bump feed points.",
             "   Edit the generator or its inputs, never this file.",
             "",
             ".. part: outline", ""]
    lines += outline_part(top, partitions, runs)
    lines += [".. part: pins", ""]
    lines += pin_part(top, partitions)
    lines += [".. part: supply", ""]
    lines += supply_part(top, partitions, read_sources(arguments.sources), arguments.power_volts, powers)
    lines += [".. part: clock", ""]
    lines += clock_part(summary, runs["kullun_e2e"])
    lines += [".. part: end", ""]
    output.write_text("\n".join(lines).rstrip() + "\n")


main()

#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : integration views of one level and revision
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
SPEF_CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SHIFT_PERIOD_PS = 10000.0
RING_PERIOD_PS = 20000.0

# A fast model launches at about 0.55 of the slow one's clock-to-output in
# ASAP7. One that took the slow corner's clock-to-output reads 1.0.
FAST_TO_SLOW_MAX = 0.8

failures = 0


def result(passed, item, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {text}")


def read(path):
    try:
        return path.read_text(errors="replace")
    except OSError as error:
        result(False, path.name, str(error))
        return None


def bits(declarations):
    found = set()
    for width, names in declarations:
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            if width:
                high, low = (int(value) for value in width)
                for index in range(min(high, low), max(high, low) + 1):
                    found.add(f"{name}[{index}]")
            else:
                found.add(name)
    return found


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def netlist_ports(text, level):
    match = re.search(rf"^module\s+{level}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        return None
    declarations = re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M)
    return bits([((high, low) if high else None, names) for high, low, names in declarations])


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def lef_pins(text, level):
    macro = re.search(rf"^MACRO\s+{level}\s*$(.*?)^END\s+{level}\s*$", text, re.S | re.M)
    if not macro:
        return None, None
    signals, supplies = set(), {}
    for name, body in re.findall(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supplies[name] = use
        else:
            signals.add(name)
    return signals, supplies


# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

def groups(text, keyword):
    # Each group's body up to its matching brace
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        found.append((match.group(1), text[match.end():position - 1]))
    return found


def liberty(text, level):
    library = re.search(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cells = groups(text, "cell")
    cell = next((body for name, body in cells if name == level), None)
    if cell is None:
        return library.group(1) if library else None, None
    pins = {}
    for name, body in groups(cell, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            rise = re.search(r"cell_rise\s*\(\w*\)\s*\{\s*values\s*\(\s*\"([-0-9.eE]+)", timing)
            arcs.append((kind.group(1) if kind else "combinational", float(rise.group(1)) if rise else None))
        pins[name] = (direction.group(1) if direction else None, arcs)
    return library.group(1) if library else None, pins


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def sdc_clocks(text):
    clocks = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+\{?(\w+)\}?", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            if name and period:
                clocks[name.group(1)] = float(period.group(1))
    return clocks


def sdc_case(text, port):
    match = re.search(rf"^set_case_analysis\s+(\d)\s+\[get_ports\s+\{{?{re.escape(port)}\}}?\]", text, re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("directory", type=Path)
    arguments = parser.parse_args()
    level, folder = arguments.level, arguments.directory

    # Files
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in SPEF_CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    empty = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    result(not empty, "files", f"{len(names) - len(empty)} of {len(names)} present and not empty"
           + (f"; missing or empty: {' '.join(empty)}" if empty else ""))
    if empty:
        return

    # Netlist
    ports = netlist_ports(read(folder / f"{level}.v") or "", level)
    result(bool(ports), "netlist", f"module {level} with {len(ports or ())} port bits")
    ports = ports or set()

    # Layout
    with open(folder / f"{level}.gds", "rb") as file:
        layout = file.read()
    result(layout[2:4] == b"\x00\x02" and b"\x06\x06" + level.encode() in layout, "gds",
           f"stream header and structure {level}")

    # Abstract
    signals, supplies = lef_pins(read(folder / f"{level}.lef") or "", level)
    if signals is None:
        result(False, "lef_pins", f"no MACRO {level}")
    else:
        missing, extra = sorted(ports - signals), sorted(signals - ports)
        result(not missing and not extra, "lef_pins", f"{len(signals)} signal pins for {len(ports)} port bits"
               + (f"; missing {' '.join(missing[:8])}" if missing else "") + (f"; extra {' '.join(extra[:8])}" if extra else ""))
        result(supplies.get("VDD") == "POWER" and supplies.get("VSS") == "GROUND", "lef_supply",
               " ".join(f"{name} {use}" for name, use in sorted(supplies.items())) or "no supply pin")

    # Timing models
    launch = {}
    for corner in CORNERS:
        library, pins = liberty(read(folder / f"{level}_{corner}.lib") or "", level)
        if pins is None:
            result(False, f"lib_pins_{corner}", f"library {library} has no cell {level}")
            continue
        result(library == f"{level}_{corner}", f"lib_name_{corner}", f"library {library}")
        missing, extra = sorted(ports - set(pins)), sorted(set(pins) - ports)
        result(not missing and not extra, f"lib_pins_{corner}", f"{len(pins)} pins for {len(ports)} port bits"
               + (f"; missing {' '.join(missing[:8])}" if missing else "") + (f"; extra {' '.join(extra[:8])}" if extra else ""))
        kinds = {}
        for _, arcs in pins.values():
            for kind, _ in arcs:
                kinds[kind] = kinds.get(kind, 0) + 1
        bare = sorted(name for name, (direction, arcs) in pins.items() if direction == "output" and not arcs)
        needed = ("rising_edge", "setup_rising", "hold_rising")
        result(all(kinds.get(kind) for kind in needed) and not bare, f"lib_arcs_{corner}",
               " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
               + (f"; outputs without an arc: {' '.join(bare[:8])}" if bare else ""))
        rises = [rise for _, arcs in pins.values() for kind, rise in arcs if kind == "rising_edge" and rise is not None]
        if rises:
            launch[corner] = max(rises)

    # Corners: slowest clock-to-output at the smallest slew and load
    if len(launch) == len(CORNERS):
        ratio = launch["fast"] / launch["slow"]
        result(launch["fast"] < launch["typ"] < launch["slow"] and ratio <= FAST_TO_SLOW_MAX, "corner_order",
               f"clock-to-output slow {launch['slow']:.1f}, typ {launch['typ']:.1f}, fast {launch['fast']:.1f} ps "
               f"(fast/slow {ratio:.2f}, at most {FAST_TO_SLOW_MAX})")
    else:
        result(False, "corner_order", f"clock-to-output read at {len(launch)} of {len(CORNERS)} corners")

    # Extraction
    for corner in SPEF_CORNERS:
        head = (read(folder / f"{level}_{corner}.spef") or "")[:4000]
        design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
        result(bool(design) and design.group(1) == level, f"spef_{corner}",
               f"design {design.group(1) if design else 'not named'}")

    # Constraints by mode
    for mode in MODES:
        text = read(folder / f"{level}_{mode}.sdc") or ""
        clocks = sdc_clocks(text)
        expected = {"clk": arguments.period_ps if mode == "func" else SHIFT_PERIOD_PS}
        if "ring_clk" in clocks or level == "kullun_e2e":
            expected["ring_clk"] = RING_PERIOD_PS if mode == "func" else SHIFT_PERIOD_PS
        wrong = [f"{name} {clocks.get(name)} for {period:g}" for name, period in expected.items()
                 if clocks.get(name) is None or abs(clocks[name] - period) > 0.05]
        case = sdc_case(text, "scan_en")
        delays = len(re.findall(r"^set_(?:input|output)_delay", text, re.M))
        unresolved = re.findall(r"^(?:source|proc|if)\b", text, re.M)
        passed = not wrong and case == ("0" if mode == "func" else "1") and delays and not unresolved
        result(passed, f"sdc_{mode}",
               " ".join(f"{name} {period:g} ps" for name, period in sorted(clocks.items()))
               + f", scan_en {case}, {delays} port delays"
               + (f"; wrong period: {', '.join(wrong)}" if wrong else "")
               + ("; not resolved" if unresolved else ""))


main()
print(f"{'FAIL' if failures else 'PASS'}  handoff_views          {failures} failed")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
# ============================================================================
# swap_gate.py : netlist copy with one AND2 turned into an OR2
# ============================================================================

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: swap_gate.py NETLIST COPY")

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# First two-input AND of the netlist, any threshold
pattern = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)(\s*\()", re.MULTILINE)
match = pattern.search(text)
if match is None:
    sys.exit(f"swap_gate: no AND2x2 cell in {source}")

indent, threshold, space, instance, rest = match.groups()
swapped = f"{indent}OR2x2_ASAP7_75t_{threshold}{space}{instance}{rest}"
copy.write_text(text[:match.start()] + swapped + text[match.end():])
print(f"swap_gate: {instance} AND2x2_ASAP7_75t_{threshold} -> OR2x2_ASAP7_75t_{threshold} in {copy}")

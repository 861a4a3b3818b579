#!/usr/bin/env python3
# ============================================================================
# cut_cells.py : module copy with cell instances moved to ports
# ============================================================================

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: cut_cells.py SOURCE TARGET CELL_FILE [CLOCK_PORT ...]")

source, target, cell_file = sys.argv[1:4]
clocks = set(sys.argv[4:])

# Cell ports in declaration order
cell_text = open(cell_file).read()
cell_match = re.search(r"^module\s+(\w+)", cell_text, flags=re.M)
if not cell_match:
    sys.exit("cut_cells.py: no module in %s" % cell_file)
cell = cell_match.group(1)

cell_ports = []
for direction, msb, lsb, name in re.findall(r"\b(input|output)\s+(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", cell_text):
    width = int(msb) - int(lsb) + 1 if msb else 1
    if name not in clocks:
        cell_ports.append((direction, width, name))

output_width = sum(width for direction, width, name in cell_ports if direction == "output")
input_width = sum(width for direction, width, name in cell_ports if direction == "input")

# Each instance becomes assigns from and to the two cut ports
text = open(source).read()
instance_pattern = re.compile(r"^([ \t]*)%s\s+(\w+)\s*\((.*?)\);[ \t]*$" % re.escape(cell), flags=re.M | re.S)
instances = list(instance_pattern.finditer(text))
if not instances:
    sys.exit("cut_cells.py: no instance of %s in %s" % (cell, source))

pieces = []
position = 0
for number, instance in enumerate(instances):
    indent, name, body = instance.groups()
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    output_offset = number * output_width
    input_offset = number * input_width
    lines = ["%s// %s cut" % (indent, name)]
    for direction, width, port in cell_ports:
        if port not in connections:
            sys.exit("cut_cells.py: %s has no connection to %s" % (name, port))
        if direction == "output":
            lines.append("%sassign %s = cut_cell_outputs[%d +: %d];" % (indent, connections[port], output_offset, width))
            output_offset += width
        else:
            lines.append("%sassign cut_cell_inputs[%d +: %d] = %s;" % (indent, input_offset, width, connections[port]))
            input_offset += width
    pieces.append(text[position:instance.start()])
    pieces.append("\n".join(lines))
    position = instance.end()
pieces.append(text[position:])
text = "".join(pieces)

# Cut ports after the existing ones
count = len(instances)
module_start = re.search(r"^module\s+\w+", text, flags=re.M).start()
header_end = text.index(");", module_start)
ports = ["    input  wire [%d:0] cut_cell_outputs" % (count * output_width - 1),
         "    output wire [%d:0] cut_cell_inputs" % (count * input_width - 1)]
text = text[:header_end].rstrip() + ",\n" + ",\n".join(ports) + "\n" + text[header_end:]

open(target, "w").write(text)
print("cut_cells.py: %d instances of %s, %d bits out, %d bits in" % (count, cell, count * output_width, count * input_width))

#!/usr/bin/env python3
# ============================================================================
# probe_ports.py : module copy with a new name and probe outputs
# ============================================================================

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: probe_ports.py SOURCE TARGET MODULE NEW_NAME [WIDTH:PORT=EXPRESSION ...]")

source, target, module, new_name = sys.argv[1:5]
text = open(source).read()

text, count = re.subn(r"^module\s+%s\b" % re.escape(module), "module " + new_name, text, count=1, flags=re.M)
if count != 1:
    sys.exit("probe_ports.py: module %s not found in %s" % (module, source))

# Probe ports
ports = []
assigns = []
for probe in sys.argv[5:]:
    match = re.fullmatch(r"(\d+):(\w+)=(.+)", probe)
    if not match:
        sys.exit("probe_ports.py: cannot read probe '%s'" % probe)
    width, port, expression = match.groups()
    ports.append("    output wire [%d:0] %s" % (int(width) - 1, port))
    assigns.append("    assign %s = %s;" % (port, expression))

if ports:
    header_end = text.index(");", text.index("module " + new_name))
    text = text[:header_end].rstrip() + ",\n" + ",\n".join(ports) + "\n" + text[header_end:]
    body_end = text.rindex("endmodule")
    text = text[:body_end] + "\n".join(assigns) + "\n\n" + text[body_end:]

open(target, "w").write(text)

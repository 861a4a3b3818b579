#!/usr/bin/env python3
# ============================================================================
# hold_register.py : netlist copy with one register fed back
# ============================================================================

import re
import sys


def main():
    source, register, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()

    # Instance whose escaped name starts with the register's RTL path
    pattern = re.compile(r"(\n\s*DFF\w+\s+\\" + re.escape(register) + r"\$\S*\s*\()(.*?)(\);)", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        print(f"hold_register: {len(matches)} registers match {register}")
        return 1
    match = matches[0]
    pins = match.group(2)
    output = re.search(r"\.QN\(\s*([^()\s]+)\s*\)", pins)
    data = re.search(r"\.D\(\s*([^()\s]+)\s*\)", pins)
    if output is None or data is None:
        print(f"hold_register: {register} has no QN or D connection")
        return 1

    pins = pins[:data.start()] + f".D({output.group(1)} )" + pins[data.end():]
    text = text[:match.start(2)] + pins + text[match.end(2):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"hold_register: {register} D now takes {output.group(1)} in place of {data.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# supply_compare.py : supply wires and vias against the frozen layout
# ============================================================================

import argparse
import sys
from collections import Counter

from def_sections import DefError, header, read_text, special_routing, vias


def via_names(pieces):
    return {token for piece in pieces for token in piece.split() if not token.lstrip("-").isdigit()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("changed", help="DEF after the ECO")
    arguments = parser.parse_args()

    try:
        frozen_text = read_text(arguments.frozen)
        changed_text = read_text(arguments.changed)
        if header(arguments.frozen, frozen_text) != header(arguments.changed, changed_text):
            raise DefError("design or units differ")
        frozen = special_routing(arguments.frozen, frozen_text)
        changed = special_routing(arguments.changed, changed_text)
        frozen_vias = vias(arguments.frozen, frozen_text)
        changed_vias = vias(arguments.changed, changed_text)
    except (DefError, UnicodeDecodeError) as error:
        print(f"supply FAIL  {error}")
        return 1

    faults = []
    if not frozen:
        faults.append("the frozen layout has no supply net")
    for net in sorted(set(frozen) | set(changed)):
        if net not in changed:
            faults.append(f"{net}: missing after the ECO")
            continue
        if net not in frozen:
            faults.append(f"{net}: not in the frozen layout")
            continue
        if not frozen[net]:
            faults.append(f"{net}: no wire or via in the frozen layout")
        lost = Counter(frozen[net]) - Counter(changed[net])
        gained = Counter(changed[net]) - Counter(frozen[net])
        for piece in sorted(lost)[:5]:
            faults.append(f"{net}: lost   {piece}")
        for piece in sorted(gained)[:5]:
            faults.append(f"{net}: gained {piece}")
        if lost or gained:
            faults.append(f"{net}: {sum(lost.values())} pieces lost, {sum(gained.values())} gained")
        for name in sorted(via_names(frozen[net]) & set(frozen_vias)):
            if changed_vias.get(name) != frozen_vias[name]:
                faults.append(f"{net}: via {name} defined otherwise")
        print(f"  {net:<8} {len(frozen[net]):>7} wires and vias frozen, {len(changed[net]):>7} after the ECO")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"supply FAIL  {len(faults)} differences from the frozen grid")
        return 1
    print(f"supply PASS  {', '.join(sorted(frozen))} equal to the frozen grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())

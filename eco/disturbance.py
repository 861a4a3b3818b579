#!/usr/bin/env python3
# ============================================================================
# disturbance.py : instances an ECO changed against the frozen layout
# ============================================================================

import argparse
import sys

from def_sections import DefError, cell_parts, components, header, read_text

CLASSES = ("added", "removed", "resized", "swapped", "moved", "replaced")


def classify(frozen, changed):
    result = {}
    for name, (master, x, y, orient) in changed.items():
        if name not in frozen:
            result[name] = "added"
            continue
        old_master, old_x, old_y, old_orient = frozen[name]
        if old_master != master:
            old_function, old_size, _ = cell_parts(old_master)
            function, size, _ = cell_parts(master)
            if old_function != function:
                result[name] = "replaced"
            elif old_size != size:
                result[name] = "resized"
            else:
                result[name] = "swapped"
        elif (old_x, old_y, old_orient) != (x, y, orient):
            result[name] = "moved"
    for name in frozen:
        if name not in changed:
            result[name] = "removed"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("changed", help="DEF after the ECO")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--list", action="store_true", help="print every changed instance")
    arguments = parser.parse_args()

    try:
        frozen_text = read_text(arguments.frozen)
        changed_text = read_text(arguments.changed)
        frozen_design, frozen_units = header(arguments.frozen, frozen_text)
        changed_design, changed_units = header(arguments.changed, changed_text)
        if (frozen_design, frozen_units) != (changed_design, changed_units):
            raise DefError(f"design or units differ: {frozen_design} at {frozen_units} "
                           f"against {changed_design} at {changed_units}")
        frozen = components(arguments.frozen, frozen_text)
        changed = components(arguments.changed, changed_text)
    except (DefError, UnicodeDecodeError) as error:
        print(f"disturbance FAIL  {error}")
        return 1
    if not frozen:
        print(f"disturbance FAIL  {arguments.frozen}: no instance to count against")
        return 1

    classes = classify(frozen, changed)
    counts = {name: 0 for name in CLASSES}
    for value in classes.values():
        counts[value] += 1
    total = sum(counts.values())
    share = 100.0 * total / len(frozen)

    print(f"disturbance of {frozen_design}")
    print(f"  frozen   {arguments.frozen}")
    print(f"  changed  {arguments.changed}")
    print(f"  {'instances':<10} {len(frozen):>7}  (fillers, decaps and taps not counted)")
    for name in CLASSES:
        print(f"  {name:<10} {counts[name]:>7}")
    print(f"  {'total':<10} {total:>7}  {share:.2f}% of the frozen instances")
    if arguments.list:
        for name in sorted(classes):
            print(f"  {classes[name]:<8} {name}")
    if share > arguments.limit_pct:
        print(f"disturbance FAIL  {share:.2f}% over the limit of {arguments.limit_pct:.2f}%")
        return 1
    print(f"disturbance PASS  {share:.2f}% within the limit of {arguments.limit_pct:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Arcs of two Liberty timing models of schio_fhs that differ, as a table for the integration notes."""

import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_arcs(path):
    arcs = {}
    scale = None
    pin = None
    related = ""
    kind = ""
    table = None
    values = []
    in_values = False
    with open(path) as model:
        for line in model:
            text = line.strip()
            found = re.match(r'time_unit : "1(ps|ns)"', text)
            if found:
                scale = 1.0 if found.group(1) == "ps" else 1000.0
                continue
            found = re.match(r'pin\("([^"]+)"\)', text)
            if found:
                pin = found.group(1)
                continue
            if text.startswith("timing()"):
                related = ""
                kind = ""
                continue
            found = re.match(r'related_pin : "([^"]+)"', text)
            if found:
                related = found.group(1)
                continue
            found = re.match(r"timing_type : (\w+)", text)
            if found:
                kind = found.group(1)
                continue
            found = re.match(r"(\w+)\(", text)
            if found and found.group(1) in TABLES:
                table = found.group(1)
                continue
            if table and text.startswith("values("):
                values = []
                in_values = True
            if table and in_values:
                values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text.split("values(")[-1])]
                if text.endswith(");"):
                    if pin is None or not values:
                        sys.exit(f"FAIL  {path}: a table outside any pin, or without values")
                    if scale is None:
                        sys.exit(f"FAIL  {path}: a table before the time unit")
                    arcs[(pin, related, kind, table)] = max(values) * scale
                    table = None
                    in_values = False
    if not arcs:
        sys.exit(f"FAIL  {path}: no timing arcs read")
    return arcs


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_model_diff.py OLD.lib NEW.lib THRESHOLD_PS")
    old = read_arcs(sys.argv[1])
    new = read_arcs(sys.argv[2])
    threshold = float(sys.argv[3])

    gone = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    moved = []
    for key in sorted(set(old) & set(new)):
        change = new[key] - old[key]
        if abs(change) >= threshold:
            moved.append((key, old[key], new[key], change))

    print(f"INFO  arcs: {len(old)} old, {len(new)} new, {len(gone)} gone, {len(added)} added, "
          f"{len(moved)} moved by {threshold:.1f} ps or more (times in ps)")
    for key in gone:
        print("gone\t" + "\t".join(key))
    for key in added:
        print("added\t" + "\t".join(key))
    for key, before, after, change in sorted(moved, key=lambda row: -abs(row[3])):
        print("moved\t" + "\t".join(key) + f"\t{before:.1f}\t{after:.1f}\t{change:+.1f}")


if __name__ == "__main__":
    main()

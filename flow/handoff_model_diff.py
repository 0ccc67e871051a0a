#!/usr/bin/env python3
"""Arcs of two Liberty timing models of schio_fhs that differ, as a table for the integration notes.

An arc is one table of one timing group. A pin can hold several groups with the same related pin
and timing type (write_timing_model gives each clocked output two, the first with an sdf_cond),
so a group is named by its pin, related pin, timing type, sdf_cond and its place among the groups
that share all four. The two models' tables can have other index points, so each table is compared
by its least and its largest value (the fastest slew and least load, and the slowest and largest).
"""

import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_arcs(path):
    arcs = {}
    scale = None
    pin = None
    related = ""
    kind = ""
    condition = ""
    group = None
    seen = {}
    table = None
    values = []
    in_values = False

    def name_group():
        # The group's key is set once its related pin, type and condition have been read
        nonlocal group
        if group is None:
            head = (pin, related, kind, condition)
            seen[head] = seen.get(head, 0) + 1
            group = head + (str(seen[head]),)
        return group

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
                group = None
                continue
            if text.startswith("timing()"):
                related = ""
                kind = ""
                condition = ""
                group = None
                continue
            found = re.match(r'sdf_cond : "([^"]*)"', text)
            if found:
                condition = found.group(1)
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
                    key = name_group() + (table,)
                    if key in arcs:
                        sys.exit(f"FAIL  {path}: table {table} twice in one timing group of {pin}")
                    arcs[key] = (min(values) * scale, max(values) * scale)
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
        changes = [after - before for before, after in zip(old[key], new[key])]
        if max(abs(change) for change in changes) >= threshold:
            moved.append((key, old[key], new[key], changes))

    print(f"INFO  arcs: {len(old)} old, {len(new)} new, {len(gone)} gone, {len(added)} added, "
          f"{len(moved)} moved by {threshold:.1f} ps or more (times in ps)")
    for key in gone:
        print("gone\t" + "\t".join(key))
    for key in added:
        print("added\t" + "\t".join(key))
    print("#\tpin\trelated\ttype\tsdf_cond\tgroup\ttable\tleast old\tleast new\tchange\tlargest old\tlargest new\tchange")
    for key, before, after, changes in sorted(moved, key=lambda row: -max(abs(change) for change in row[3])):
        print("moved\t" + "\t".join(key) + f"\t{before[0]:.1f}\t{after[0]:.1f}\t{changes[0]:+.1f}"
              f"\t{before[1]:.1f}\t{after[1]:.1f}\t{changes[1]:+.1f}")


if __name__ == "__main__":
    main()

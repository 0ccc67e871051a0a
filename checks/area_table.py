"""Two layouts side by side, from the figures that checks/area_classes.tcl writes (AREA_RESULTS).

python3 checks/area_table.py OLD.tsv NEW.tsv prints the table: the older layout in the first column.
"""

import sys

CLASSES = ["memories", "taps", "spares", "clock", "hold", "flops", "tie", "logic", "standard", "filler"]
KEYS = ["name", "def", "floorplan_def", "die", "core", *CLASSES, "util_floorplan_pct", "util_end_pct", "wire_um"]


def read(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["key", "label", "um2", "cells"]:
            sys.exit(f"FAIL  {path}: not a table of checks/area_classes.tcl")
        for line in handle:
            key, label, um2, cells = line.rstrip("\n").split("\t")
            rows[key] = (label, um2, cells)
    missing = [key for key in KEYS if key not in rows]
    if missing:
        sys.exit(f"FAIL  {path}: no {', '.join(missing)}")
    return rows


def cells(value):
    return f"{float(value[1]):,.1f} ({int(value[2]):,})"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: area_table.py OLD.tsv NEW.tsv")
    layouts = [read(path) for path in sys.argv[1:]]
    names = [layout["name"][0] for layout in layouts]
    lines = [(f"Area of {names[1]} beside {names[0]}, from the layout files", None),
             *((f"  {layout['name'][0]}: {layout['def'][0]}, floorplan {layout['floorplan_def'][0]}", None)
               for layout in layouts),
             ("", None),
             ("figure", names)]
    lines.append(("die (um)", [layout["die"][0] for layout in layouts]))
    lines.append(("die (um2)", [f"{float(layout['die'][1]):,.1f}" for layout in layouts]))
    lines.append(("core (um)", [layout["core"][0] for layout in layouts]))
    lines.append(("core (um2)", [f"{float(layout['core'][1]):,.1f}" for layout in layouts]))
    lines.append(("cell area, um2 (cells)", None))
    for key in CLASSES:
        lines.append((f"  {layouts[0][key][0]}", [cells(layout[key]) for layout in layouts]))
    lines.append(("utilization at the floorplan", [f"{float(layout['util_floorplan_pct'][1]):.2f}%" for layout in layouts]))
    lines.append(("utilization at the end", [f"{float(layout['util_end_pct'][1]):.2f}%" for layout in layouts]))
    lines.append(("signal wire length (um)", [f"{float(layout['wire_um'][1]):,.1f}" for layout in layouts]))
    width = max(len(label) for label, values in lines if values is not None)
    column = max(len(value) for _, values in lines if values for value in values)
    for label, values in lines:
        if values is None:
            print(label)
        else:
            print(f"{label:<{width}}  " + "  ".join(f"{value:>{column}}" for value in values))


if __name__ == "__main__":
    main()

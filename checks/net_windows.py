#!/usr/bin/env python3
"""DRC windows that the wires of some nets cross, from a routed DEF.

usage: net_windows.py DEF DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS NET_LIST

NET_LIST is a file with one net name a line (lines that start with a space are taken stripped, others
that hold more than a name are skipped, so the ECO's spare report serves after its 'Nets rerouted' line).
Prints one line a net with the windows it crosses, then the union as COLUMN,ROW pairs. Fails on a net
that the DEF lacks or that has no routed point, and on an empty list.
"""
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_names(path):
    names = []
    started = False
    for line in open(path):
        if line.startswith("Nets rerouted:"):
            started = True
            continue
        if not started:
            continue
        if not line.startswith("  "):
            break
        names.append(line.strip())
    return names


def net_points(def_path, names):
    wanted = set(names)
    points = {name: [] for name in names}
    units = None
    in_nets = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in wanted else None
            if current is None:
                continue
            # Routing lines only: a point is ( x y ) or repeats the last coordinate with *, and a RECT
            # patch is relative to the point before it
            stripped = line.strip()
            if not (stripped.startswith("NEW ") or "ROUTED " in stripped):
                continue
            stripped = re.sub(r"RECT\s*\([^)]*\)", " ", stripped.split("ROUTED", 1)[-1])
            last = None
            for x_text, y_text in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", stripped):
                if last is None and "*" in (x_text, y_text):
                    fail(f"{def_path}: net {current} starts a wire with *")
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                points[current].append((last or (x, y), (x, y)))
                last = (x, y)
            if line.rstrip().endswith(";"):
                current = None
    if units is None:
        fail(f"{def_path}: no UNITS line")
    return points, units


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    def_path = sys.argv[1]
    width, height = float(sys.argv[2]), float(sys.argv[3])
    columns, rows = int(sys.argv[4]), int(sys.argv[5])
    names = read_names(sys.argv[6])
    if not names:
        fail(f"{sys.argv[6]}: no nets after a 'Nets rerouted:' line")
    points, units = net_points(def_path, names)
    pitch_x, pitch_y = width / columns, height / rows
    union = set()
    for name in names:
        segments = points[name]
        if not segments:
            fail(f"{def_path}: net {name} has no routed point")
        windows = set()
        for (x0, y0), (x1, y1) in segments:
            steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / units / 0.5))
            for step in range(steps + 1):
                x = (x0 + (x1 - x0) * step / steps) / units
                y = (y0 + (y1 - y0) * step / steps) / units
                windows.add((min(columns - 1, int(x // pitch_x)), min(rows - 1, int(y // pitch_y))))
        union |= windows
        print(f"INFO  {name}: " + " ".join(f"{c},{r}" for c, r in sorted(windows)))
    print("WINDOWS " + " ".join(f"{c},{r}" for c, r in sorted(union)))


if __name__ == "__main__":
    main()

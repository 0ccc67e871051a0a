#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs checked, from the window GDS files they leave.

usage: drc_windows.py [--need FILE] DIE_WIDTH_UM DIE_HEIGHT_UM COLUMNS ROWS DRC_FOLDER...

Each DRC_FOLDER is the drc folder of one sign-off run. A window file holds the die clipped to one window
and a margin, so the bounding box of its clipped layers gives the window. Prints each run's windows, the
union and a map of the die (# checked, . not), and fails on a folder with no window files, a window file
whose layers give no box or a box of the wrong size, or a run that does not name its verdict on the drc
check. A window file that two windows fit equally well is named and left out of the count. With --need, FILE holds a line 'WINDOWS C,R ...' (checks/net_windows.py writes it), and the count
fails unless the runs together checked each of those windows.
"""
import glob
import json
import os
import re
import sys

import klayout.db as db

# Clipped layers reach this far past the window on each side, and their edges may stand this much further
MARGIN_UM = 1.5
TOLERANCE_UM = 0.5


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def window_of(path, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        bounds = top.dbbox_per_layer(index)
        if bounds.empty() or bounds.width() > pitch_x + 2 * MARGIN_UM + TOLERANCE_UM \
                or bounds.height() > pitch_y + 2 * MARGIN_UM + TOLERANCE_UM:
            continue
        boxes.append(bounds)
    if not boxes:
        fail(f"{path}: no clipped layer gives the window")
    # A wire or cell that crosses the window's edge may reach past the margin, and a window over a memory
    # holds shapes along one side only, so each window is scored by how many layers it holds whole, and
    # the best must be the only best.
    scores = {}
    for column in range(columns):
        for row in range(rows):
            left = column * pitch_x - MARGIN_UM - TOLERANCE_UM
            right = (column + 1) * pitch_x + MARGIN_UM + TOLERANCE_UM
            bottom = row * pitch_y - MARGIN_UM - TOLERANCE_UM
            top_edge = (row + 1) * pitch_y + MARGIN_UM + TOLERANCE_UM
            scores[column, row] = sum(1 for box in boxes if left <= box.left and box.right <= right
                                      and bottom <= box.bottom and box.top <= top_edge)
    best = max(scores.values())
    winners = [window for window, score in scores.items() if score == best]
    if best == 0:
        fail(f"{path}: no window holds a clipped layer whole")
    if len(winners) > 1:
        print(f"NOTE  {path}: windows {' '.join(f'{c},{r}' for c, r in winners)} hold its layers equally, "
              "so it is left out of the count")
        return None
    return winners[0]


def read_need(path):
    need = None
    for line in open(path):
        if line.startswith("WINDOWS "):
            need = set()
            for pair in line.split()[1:]:
                match = re.fullmatch(r"(\d+),(\d+)", pair)
                if not match:
                    fail(f"{path}: unparsed window {pair}")
                need.add((int(match.group(1)), int(match.group(2))))
    if not need:
        fail(f"{path}: no WINDOWS line")
    return need


def main():
    arguments = sys.argv[1:]
    need = None
    if arguments[:1] == ["--need"]:
        if len(arguments) < 2:
            sys.exit(__doc__)
        need = read_need(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 5:
        sys.exit(__doc__)
    sys.argv = [sys.argv[0]] + arguments
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    pitch_x, pitch_y = width / columns, height / rows
    union = set()
    for folder in sys.argv[5:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
        if not files:
            fail(f"{folder}: no window files")
        windows = [window_of(path, pitch_x, pitch_y, columns, rows) for path in files]
        windows = [window for window in windows if window is not None]
        if len(set(windows)) != len(windows):
            fail(f"{folder}: two window files give the same window")
        report = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
        try:
            verdict = json.load(open(report))["checks"]["drc"]["status"]
        except (OSError, ValueError, KeyError, TypeError):
            fail(f"{folder}: no verdict of the drc check in {report}")
        new = set(windows) - union
        union |= set(windows)
        print(f"INFO  {folder}: {len(windows)} windows, {len(new)} new, drc {verdict}: "
              + " ".join(f"{column},{row}" for column, row in sorted(windows)))
    print(f"INFO  {len(union)} of {columns * rows} windows checked")
    for row in reversed(range(rows)):
        print("      " + "".join(("#" if (column, row) in union else ".") if need is None or (column, row) not in need
                                 else ("+" if (column, row) in union else "!") for column in range(columns)))
    if need is not None:
        missing = sorted(need - union)
        if missing:
            fail(f"{len(missing)} of {len(need)} needed windows unchecked: " + " ".join(f"{c},{r}" for c, r in missing))
        print(f"PASS  all {len(need)} needed windows checked (+ on the map)")


if __name__ == "__main__":
    main()

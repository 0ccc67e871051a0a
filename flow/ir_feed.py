#!/usr/bin/env python3
"""Sign-off configuration that feeds the supplies at assumed bump sites instead of along every M9 strap."""

import argparse
import json
import re
import sys

NETS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+)$")
STRIPE = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")


def read_straps(def_path):
    units = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                match = STRIPE.search(line)
                if match and net in straps:
                    width, x0, y0, x1, y1 = (int(value) for value in match.groups())
                    if x0 != x1:
                        sys.exit(f"FAIL  {def_path}: an M9 strap of {net} is not vertical")
                    straps[net].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units, width / units))
    if units is None:
        sys.exit(f"FAIL  {def_path}: no UNITS line")
    for name, found in straps.items():
        if not found:
            sys.exit(f"FAIL  {def_path}: no M9 strap of {name}")
    return straps


# Each rail's bumps sit on a square grid of the pitch, the VSS grid offset by half a pitch in x and y. A bump
# feeds every strap of its rail under its pad, at the pad's centre line and at its two edges. With a pad of
# 0 it feeds only the nearest strap of its rail, at one point.
def bump_sources(straps, die_x, die_y, pitch, pad):
    columns = int(die_x // pitch)
    rows = int(die_y // pitch)
    start = {"VDD": ((die_x - columns * pitch) / 2, (die_y - rows * pitch) / 2)}
    start["VSS"] = (start["VDD"][0] + pitch / 2, start["VDD"][1] + pitch / 2)
    sources = {}
    for net in NETS:
        points = []
        x = start[net][0]
        while x < die_x:
            y = start[net][1]
            while y < die_y:
                if pad == 0:
                    strap_x, bottom, top, width = min(straps[net], key=lambda strap: abs(strap[0] - x))
                    points.append((strap_x, round(min(max(y, bottom), top), 3)))
                for strap_x, bottom, top, width in straps[net] if pad > 0 else ():
                    if abs(strap_x - x) > (pad + width) / 2:
                        continue
                    for offset in (-pad / 2, 0.0, pad / 2):
                        point_y = min(max(y + offset, bottom), top)
                        points.append((strap_x, round(point_y, 3)))
                y += pitch
            x += pitch
        if not points:
            sys.exit(f"FAIL  no bump of {net} lies over one of its straps")
        sources[net] = sorted(set(points))
    return sources


# The drop of each rail from a sign-off run's report, with the place where it is worst
def report(folders):
    for folder in folders:
        path = f"{folder}/report.json"
        try:
            with open(path) as text:
                checks = json.load(text)["checks"]
            ir = checks["ir"]
            items = {item["name"]: item for item in ir["items"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            sys.exit(f"FAIL  {path}: no ir check ({error.__class__.__name__})")
        if checks.get("power", {}).get("status") != "pass":
            sys.exit(f"FAIL  {path}: the power check did not pass")
        for net in NETS:
            item = items.get(f"drop/{net}")
            match = DROP.match(item["text"]) if item else None
            if not match:
                sys.exit(f"FAIL  {path}: no drop figure for {net}")
            print(f"{folder}  {net}  {match.group(1)} %  {match.group(2)} mV  at {match.group(3)}  ({item['status']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    config = commands.add_parser("config", help="write the configuration")
    config.add_argument("def_path")
    config.add_argument("config", help="the sign-off configuration that this one includes")
    config.add_argument("--die", nargs=2, type=float, required=True, metavar=("X_UM", "Y_UM"))
    config.add_argument("--pitch", type=float, required=True, help="distance between bumps of one rail, um")
    config.add_argument("--pad", type=float, required=True, help="width of a bump's pad, um")
    drops = commands.add_parser("report", help="print the drops of sign-off runs")
    drops.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "report":
        report(arguments.folders)
        return

    straps = read_straps(arguments.def_path)
    sources = bump_sources(straps, *arguments.die, arguments.pitch, arguments.pad)

    print("# Written by flow/ir_feed.py: the supplies fed at assumed bump sites")
    print(f"# (pitch {arguments.pitch} um for each rail, pads {arguments.pad} um wide), from {arguments.def_path}")
    print(f'include = ["{arguments.config}"]')
    print("[power]")
    for net in NETS:
        points = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")
    for net in NETS:
        print(f"# {net}: {len(sources[net])} feed points", file=sys.stderr)


if __name__ == "__main__":
    main()

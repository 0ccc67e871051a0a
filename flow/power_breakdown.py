#!/usr/bin/env python3
"""Power of a sign-off run by class of cell, by memory and by register group."""

import csv
import glob
import os
import re
import sys
from collections import defaultdict

# The specification charges each memory a fixed figure on top of its view
FIXED_MEMORY_MW = {"fakeram_256x128": 5.0}
FIXED_OTHER_MACRO_MW = 2.0

CLOCK_PORTS = ("core_clk", "cfg_clk", "air_clk")

# Clock pin of a memory and the enable that gates it in fhs_sram_sp and fhs_sram_2p
GATE_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SETTER_START = "foreach {objects setter} "


class InputError(Exception):
    pass


# Edges a cycle that a gated clock pin may show beyond its enable's duty
GATED_SLACK = 0.002


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: unparsed line") from None
    if value != value or value < 0.0:
        raise InputError(f"{where}: unparsed line")
    return value


def read_instances(path):
    instances = {}
    with open(path, newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(INSTANCE_HEADER)}")
        for line_number, row in enumerate(rows, start=2):
            where = f"{path}:{line_number}"
            if len(row) != len(INSTANCE_HEADER) or not row[0] or not row[1]:
                raise InputError(f"{where}: unparsed line")
            name, cell = row[0], row[1]
            internal, switching, leakage, total = (number(field, where) for field in row[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise InputError(f"{where}: total is not the sum of its parts")
            if name in instances:
                raise InputError(f"{where}: instance {name} listed twice")
            instances[name] = {"cell": cell, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_activity(path):
    # Pin activities, then the block that applies them, which is left as it is
    activity = {}
    with open(path) as source:
        lines = source.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    setter_depth = None
    for line_number, line in enumerate(lines, start=1):
        where = f"{path}:{line_number}"
        if setter_depth is not None:
            if setter_depth == 0:
                raise InputError(f"{where}: unparsed line")
            setter_depth += line.count("{") - line.count("}")
            continue
        if line.startswith(SETTER_START):
            setter_depth = line.count("{") - line.count("}")
            continue
        found = ACTIVITY_LINE.match(line)
        if not found:
            raise InputError(f"{where}: unparsed line")
        name = found.group(1).replace("\\", "")
        rate = number(found.group(2), where)
        duty = number(found.group(3), where)
        if duty > 1.0:
            raise InputError(f"{where}: duty above 1")
        activity[name] = (rate, duty)
    if setter_depth not in (None, 0):
        raise InputError(f"{path}: the closing block ends early")
    if not activity:
        raise InputError(f"{path}: no activities")
    return activity


def read_clock_energy(path):
    """Energy of one clock pin toggle, in joules, by cell and clock pin."""
    with open(path) as source:
        text = source.read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.IGNORECASE)
    voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not unit or not voltage:
        raise InputError(f"{path}: no capacitance or voltage unit")
    scale = 1e-12 if unit.group(1).lower() == "pf" else 1e-15
    cells = re.findall(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, expected one")

    energies = {}
    for found in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = block_at(text, found.end() - 1, path)
        if not re.search(r"\bclock\s*:\s*true\s*;", body):
            continue
        tables = {}
        for kind in ("rise_power", "fall_power"):
            values = re.findall(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
            if len(values) != 1:
                raise InputError(f"{path}: no clock pin energy for {cells[0]}/{found.group(1)}")
            tables[kind] = max(number(value, path) for value in values[0].split(","))
        energies[found.group(1)] = 0.5 * (tables["rise_power"] + tables["fall_power"]) * scale
    if not energies:
        raise InputError(f"{path}: no clock pin energy for {cells[0]}")
    return cells[0], energies


def block_at(text, start, path):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise InputError(f"{path}: unbalanced braces")


def leaf(name):
    return name.split(".")[-1]


def classify(name, cell, macros):
    if cell in macros:
        return "memory"
    if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
        raise InputError(f"instance {name}: unclassified cell {cell}")
    kind = cell.split("_")[0]
    buffer = re.match(r"(BUF|INV|HB)", kind)
    if re.match(r"(clkbuf_|clkload|clock_|cts|delaybuf)", leaf(name)):
        if not buffer:
            raise InputError(f"instance {name}: clock tree name on a {cell}")
        return "clock tree"
    if re.match(r"hold\d", leaf(name)) and buffer:
        return "hold buffers"
    if re.match(r"(SDF|DFF|DHL|DLL)", kind):
        return "flops"
    if kind.startswith("ICG"):
        return "clock gates"
    if re.match(r"(TIE|FILLER|DECAP|TAPCELL)", kind):
        return "tie, tap, fill"
    if buffer:
        return "other buffers"
    return "other logic"


def pin(activity, instance, name):
    key = f"{instance}.{name}"
    if key not in activity:
        raise InputError(f"no activity for {key}")
    return activity[key]


def flop_output(activity, instance):
    for name in ("QN", "Q"):
        if f"{instance}.{name}" in activity:
            return activity[f"{instance}.{name}"]
    raise InputError(f"no activity for the output of {instance}")


def register_group(name):
    # Bit indices of the register go, those of the hierarchy become [*]
    base = name.split("$")[0]
    parts = base.split(".")
    return ".".join([re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]] + [re.sub(r"\[\d+\]", "", parts[-1])])


def has_enable(name):
    # Synthesis names a register by its RTL name and kind, as in open[3]$_SDFFE_PP0P_
    found = re.search(r"\$_([A-Z]+)_", name)
    return 1 if found and found.group(1).endswith("E") else 0


def domain_of(rate, full_rates):
    for clock, full in full_rates.items():
        if abs(rate - full) <= 1e-4 * full:
            return clock
    return None


def table(title, header, rows, note=None):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print(line)
    if note:
        print(note)
    print()


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def main():
    arguments = sys.argv[1:]
    gated = arguments[:1] == ["--gated"]
    if gated:
        arguments = arguments[1:]
    if len(arguments) != 1:
        sys.exit("usage: power_breakdown.py [--gated] SIGNOFF_RUN_FOLDER")
    run = arguments[0]
    instances_path = os.path.join(run, "power", "instances.tsv")
    activity_path = os.path.join(run, "activity", "activity.tcl")
    for path in (instances_path, activity_path):
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
    library_paths = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    if not library_paths:
        raise InputError(f"{os.path.join(run, 'power')}: no memory views (macro*.lib)")

    instances = read_instances(instances_path)
    activity = read_activity(activity_path)
    macros = {}
    for path in library_paths:
        cell, energies = read_clock_energy(path)
        if cell in macros:
            raise InputError(f"{path}: second view of {cell}")
        macros[cell] = energies

    full_rates = {clock: activity[clock][0] for clock in CLOCK_PORTS if clock in activity}
    if len(full_rates) != len(CLOCK_PORTS) or min(full_rates.values()) <= 0.0:
        raise InputError(f"{activity_path}: no toggle rate for every clock port {' '.join(CLOCK_PORTS)}")
    core_rate = full_rates["core_clk"]

    # Classes, with each memory view split into its clock pins and the rest
    kinds = {name: classify(name, power["cell"], macros) for name, power in instances.items()}
    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    memories = []
    for name, power in sorted(instances.items()):
        kind = kinds[name]
        if kind != "memory":
            entry = classes[kind]
            entry[0] += 1
            for index, part in enumerate(("internal", "switching", "leakage", "total"), start=1):
                entry[index] += power[part]
            continue
        pins = []
        clock_power = 0.0
        for clock_pin, energy in sorted(macros[power["cell"]].items()):
            rate, _ = pin(activity, name, clock_pin)
            enable = GATE_ENABLES.get(clock_pin)
            if enable is None:
                raise InputError(f"{name}/{clock_pin}: no enable known for this clock pin")
            pin_power = rate * energy
            pins.append((clock_pin, rate, pin_power, enable, pin(activity, name, enable)[1]))
            clock_power += pin_power
        other = power["internal"] - clock_power
        if other < -1e-9:
            raise InputError(f"{name}: its clock pins draw more than its internal power")
        fixed = FIXED_MEMORY_MW.get(power["cell"], FIXED_OTHER_MACRO_MW) * 1e-3
        memories.append({"name": name, "cell": power["cell"], "fixed": fixed, "pins": pins,
                         "clock": clock_power, "other": max(other, 0.0) + power["switching"],
                         "leakage": power["leakage"]})
    if not memories:
        raise InputError(f"{instances_path}: no memory of the views")

    block = sum(power["total"] for power in instances.values()) + sum(memory["fixed"] for memory in memories)
    rows = []

    def add(label, count, watts):
        rows.append([label, count, mw(watts), f"{100.0 * watts / block:.1f}"])

    add("memories, fixed (specification)", len(memories), sum(memory["fixed"] for memory in memories))
    add("memory views, clock pins", sum(len(memory["pins"]) for memory in memories),
        sum(memory["clock"] for memory in memories))
    add("memory views, other pins", len(memories), sum(memory["other"] for memory in memories))
    add("memory views, leakage", len(memories), sum(memory["leakage"] for memory in memories))
    for kind in ("flops", "clock tree", "clock gates", "hold buffers", "other buffers", "other logic",
                 "tie, tap, fill"):
        count, _, _, _, total = classes.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        add(kind, count, total)
    rows.append(["block", len(instances), mw(block), "100.0"])
    table("Power by class (mW)", ["class", "cells", "mW", "%"], rows)

    rows = []
    for kind in ("flops", "clock tree", "clock gates", "hold buffers", "other buffers", "other logic",
                 "tie, tap, fill"):
        count, internal, switching, leakage, total = classes.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(total)])
    table("Standard cells by part (mW)", ["class", "cells", "internal", "switching", "leakage", "total"], rows)

    # Memories, and their clock pins gated by the enables
    rows = []
    for memory in memories:
        duties = " ".join(f"{enable} {duty:.4f}" for _, _, _, enable, duty in memory["pins"])
        rows.append([memory["name"], memory["cell"], mw(memory["fixed"], 1), mw(memory["clock"]),
                     mw(memory["other"]), mw(memory["leakage"]), duties])
    table("Memories (mW)", ["instance", "cell", "fixed", "clock pins", "other pins", "leakage",
                            "enable duty"], rows,
          "Clock pins: toggles of each clock pin times the view's energy per toggle "
          + ", ".join(f"{cell} {1e12 * energy:.3f} pJ ({pin_name})" for cell, pins in sorted(macros.items())
                      for pin_name, energy in sorted(pins.items())) + ".")

    feed_cells = {}
    for memory in memories:
        unit = memory["name"].split(".")[1]
        for name in instances:
            if re.match(rf"clock_(feed|offset)_{re.escape(unit)}(_\d+)?$", name):
                feed_cells[name] = unit

    rows = []
    saved = 0.0
    feeds = 0.0
    for memory in memories:
        unit = memory["name"].split(".")[1]
        feed = sum(instances[name]["total"] for name, owner in feed_cells.items() if owner == unit)
        feeds += feed
        for clock_pin, rate, pin_power, enable, duty in memory["pins"]:
            saving = pin_power * (1.0 - duty)
            saved += saving
            rows.append([f"{memory['name']}/{clock_pin}", enable, f"{duty:.4f}", f"{rate / core_rate:.3f}",
                         mw(pin_power), mw(pin_power * duty), mw(saving)])
        rows.append([f"  feed of {unit}", "", "", "", mw(feed), "", ""])
    rows.append(["all clock pins", "", "", "", "", "", mw(saved)])
    rows.append(["all feeds", "", "", "", mw(feeds), "", ""])
    # With --gated, each memory clock pin must toggle only in the cycles whose enable is high: a gate
    # held open would cost 2.2 mW, which the power goal's margin can hide
    if gated:
        failed = 0
        for memory in memories:
            for clock_pin, rate, pin_power, enable, duty in memory["pins"]:
                edges = rate / core_rate
                verdict = "PASS" if edges <= duty + GATED_SLACK else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict}  {memory['name']}/{clock_pin}: {edges:.4f} edges a cycle, "
                      f"{enable} high in {duty:.4f} of the workload")
        if failed:
            print(f"FAIL  {failed} memory clock pins run in cycles whose enable is low")
            sys.exit(1)
        print("PASS  every memory clock pin is gated by its enable")
        return

    table("Memory clock pins gated by their enables (mW)",
          ["clock pin", "enable", "duty", "edges/cycle", "now", "gated", "saving"], rows,
          "Gated: the pin sees an edge only in cycles whose enable is high. Feed: the offset buffer and "
          "feed buffers of the memory, saved in the same proportion where the gate heads the feed.")

    # Clock gates already in the design, as the cost of a new one
    gates = defaultdict(list)
    for name, power in instances.items():
        if kinds[name] != "clock gates":
            continue
        rate = pin(activity, name, "CLK")[0]
        clock = domain_of(rate, full_rates)
        if clock is None:
            raise InputError(f"{name}: clock gate on no full-rate clock")
        gates[clock].append((power, pin(activity, name, "GCLK")[0] / rate))
    rows = []
    closed_power = None
    for clock in CLOCK_PORTS:
        closed = [power for power, opened in gates.get(clock, []) if opened < 0.05]
        if closed:
            mean = sum(power["total"] for power in closed) / len(closed)
            rows.append([clock, len(gates[clock]), len(closed), f"{1e6 * mean:.3f}"])
            if clock == "core_clk":
                closed_power = mean
    table("Clock gates (uW each)", ["clock", "gates", "open in under 5% of cycles", "mean power of those"], rows)
    if closed_power is None:
        raise InputError("no core_clk clock gate open in under 5% of cycles to cost a new one by")

    pins = sum(len(memory["pins"]) for memory in memories)
    rows = [["block", mw(block)],
            ["memory clock pins saved", mw(saved)],
            [f"{pins} gates at {1e6 * closed_power:.3f} uW", mw(pins * closed_power)],
            ["block with the memory clocks gated", mw(block - saved + pins * closed_power)],
            ["the same with every memory feed gated too", mw(block - saved + pins * closed_power - feeds)]]
    table("Estimate of the memory clock gates (mW)", ["item", "mW"], rows,
          "The last line takes the whole feed as saved, which bounds it from above.")

    # Flops on free-running and on gated clocks, and the tree that drives the free-running ones
    free = defaultdict(list)
    gated = [0, 0.0]
    sinks = defaultdict(int)
    for name, power in instances.items():
        kind = kinds[name]
        if kind not in ("flops", "clock gates"):
            continue
        clock = domain_of(pin(activity, name, "CLK")[0], full_rates)
        if clock is not None:
            sinks[clock] += 1
        if kind != "flops":
            continue
        if clock is None:
            gated[0] += 1
            gated[1] += power["total"]
            continue
        # Each new value is one toggle, and the clock toggles twice a cycle
        change = max(flop_output(activity, name)[0], pin(activity, name, "D")[0]) / (0.5 * full_rates[clock])
        free[clock].append((name, power, min(change, 1.0)))
    tree = defaultdict(float)
    for name, power in instances.items():
        if kinds[name] != "clock tree" or name in feed_cells:
            continue
        clock = domain_of(pin(activity, name, "Y")[0], full_rates)
        tree[clock or "gated branches"] += power["total"]

    rows = []
    for clock in CLOCK_PORTS:
        flops = free.get(clock, [])
        total = sum(power["total"] for _, power, _ in flops)
        still = [power["internal"] for _, power, change in flops if change == 0.0]
        rows.append([clock, len(flops), mw(total),
                     f"{1e6 * sum(still) / len(still):.3f}" if still else "-",
                     mw(tree.get(clock, 0.0)), sinks.get(clock, 0),
                     f"{1e6 * tree.get(clock, 0.0) / sinks[clock]:.3f}" if sinks.get(clock) else "-"])
    rows.append(["gated clocks", gated[0], mw(gated[1]), "", mw(tree.get("gated branches", 0.0)), "", ""])
    table("Flops and clock tree", ["clock", "flops", "mW", "still flop uW", "tree mW", "tree sinks",
                                   "tree uW/sink"], rows,
          "Still flop: mean internal power of a flop whose output and data never toggle, which is its clock "
          "pin alone. Tree: clock tree cells at the full rate, the memory feeds aside. Tree sinks: flop and "
          "clock gate pins on the full-rate clock.")

    # Register groups on free-running clocks, with bounds on the cycles in which they load
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, "", 0])
    for clock, flops in free.items():
        for name, power, change in flops:
            group = groups[register_group(name)]
            group[0] += 1
            group[1] += power["internal"]
            group[2] = max(group[2], change)
            group[3] += change
            group[4] = clock
            group[5] += has_enable(name)
    ranked = sorted(groups.items(), key=lambda item: -item[1][1] * (1.0 - item[1][2]))
    rows = []
    upper = lower = 0.0
    enabled_totals = [0, 0.0, 0.0, 0.0]
    for group, (count, internal, most, summed, clock, enabled) in ranked:
        upper += internal * (1.0 - most)
        lower += internal * (1.0 - min(summed, 1.0))
        if enabled == count:
            enabled_totals[0] += count
            enabled_totals[1] += internal
            enabled_totals[2] += internal * (1.0 - min(summed, 1.0))
            enabled_totals[3] += internal * (1.0 - most)
    for group, (count, internal, most, summed, clock, enabled) in ranked[:20]:
        rows.append([group, clock, count, enabled, mw(internal), f"{most:.4f}", f"{min(summed, 1.0):.4f}",
                     mw(internal * (1.0 - min(summed, 1.0))), mw(internal * (1.0 - most))])
    rows.append([f"all {len(groups)} groups", "", sum(group[0] for group in groups.values()),
                 sum(group[5] for group in groups.values()),
                 mw(sum(group[1] for group in groups.values())), "", "", mw(lower), mw(upper)])
    rows.append(["groups that all have an enable", "", enabled_totals[0], enabled_totals[0],
                 mw(enabled_totals[1]), "", "", mw(enabled_totals[2]), mw(enabled_totals[3])])
    table("Register groups on free-running clocks, the 20 with most to gain (mW)",
          ["group", "clock", "flops", "with enable", "internal", "load at least", "load at most",
           "saving from", "saving to"], rows,
          "Load: fraction of cycles in which the group takes a new value, at least that of its busiest bit "
          "and at most the sum over its bits (toggles of Q or D per clock cycle). With enable: flops whose "
          "synthesis name gives them an enable.")

    # Hold buffers and leakage
    hold = classes.get("hold buffers", [0, 0.0, 0.0, 0.0, 0.0])
    leakage = defaultdict(float)
    for name, power in instances.items():
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", power["cell"])
        leakage[found.group(1) if found else "memory views"] += power["leakage"]
    rows = [["hold buffers", hold[0], mw(hold[4])]]
    rows += [[f"leakage, {flavour}", "", mw(leakage[flavour])] for flavour in ("R", "L", "SL", "memory views")]
    table("Hold buffers and leakage (mW)", ["item", "cells", "mW"], rows)

    print("POWER BREAKDOWN WRITTEN")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        sys.exit(1)

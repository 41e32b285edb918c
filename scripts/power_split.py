#!/usr/bin/env python3
"""Splits the power of a sign-off run by group, kind, unit and clock network.

usage: power_split.py RUN_FOLDER CLOCK_NETWORK.tsv RUN_NAME

RUN_FOLDER is the output folder of `signoff run` (power/instances.tsv,
power/clocks.log, activity/activity.tcl and report.json).
CLOCK_NETWORK.tsv and CLOCK_NETWORK_flops.tsv are written by
scripts/clock_network.tcl on the same run. The tables are printed as
reStructuredText for the run's record.
"""

import collections
import csv
import json
import os
import re
import sys

KINDS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def table(title, header, rows):
    print(title)
    print("-" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def mw(value):
    return f"{value * 1e3:.2f}"


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "top level (port, repair and hold buffers)"
    if parts[0] == "u_array":
        if len(parts) == 2:
            return "u_array, own cells and repair buffers"
        second = parts[1].split("[")[0].split(".")[0]
        return f"u_array/{second}"
    return parts[0]


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[2])
    run, clock_file, run_name = sys.argv[1:]

    with open(f"{run}/report.json") as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{run}/report.json has no figure {key}")

    power = {}
    with open(f"{run}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[plain(row["instance"])] = (row["cell"], [float(row[f"{kind}_w"]) for kind in KINDS])
    if not power:
        fail("no instance in power/instances.tsv")

    groups = {}
    with open(f"{run}/power/clocks.log") as handle:
        for line in handle:
            fields = line.split(" ", 2)
            if fields[0] == "GROUP":
                groups[plain(fields[2].strip())] = fields[1]
            elif fields[0] not in ("CLOCK", "SCRIPT") and line.strip():
                fail(f"unparsed line in power/clocks.log: {line.strip()}")

    def group_of(name, cell):
        if cell.startswith("RM_IHPSG13"):
            return "macro"
        return {"clock": "clock", "sequential": "sequential"}.get(groups.get(name), "combinational")

    # groups and kinds
    by_group = collections.defaultdict(lambda: [0.0] * 4)
    for name, (cell, values) in power.items():
        sums = by_group[group_of(name, cell)]
        for index, value in enumerate(values):
            sums[index] += value
    total = [sum(by_group[group][index] for group in by_group) for index in range(4)]
    rows = []
    for group in ("clock", "sequential", "combinational", "macro"):
        sums = by_group[group]
        rows.append([group] + [mw(value) for value in sums] + [f"{figures[group + '_power_mw']:.2f}"])
    rows.append(["total"] + [mw(value) for value in total] + [f"{figures['power_mw']:.2f}"])
    table(f"Power by group and kind, run {run_name} (mW)",
          ["group", "internal", "switching", "leakage", "total", "sign-off's figure"], rows)
    if abs(total[3] * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the instances add up to {total[3] * 1e3:.2f} mW against sign-off's {figures['power_mw']:.2f} mW")

    # units, clock network apart
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        group = group_of(name, cell)
        if group == "clock":
            continue
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or values[3] == 0.0:
            continue
        entry = by_unit[unit_of(name)]
        entry[0] += 1
        entry[1] += values[3] if group == "sequential" else 0.0
        entry[2] += values[3] if group == "combinational" else 0.0
        entry[3] += values[3] if group == "macro" else 0.0
    rows = []
    for unit, (count, sequential, combinational, macro) in sorted(by_unit.items(), key=lambda item: -sum(item[1][1:])):
        rows.append([f"``{unit}``", str(count), mw(sequential), mw(combinational), mw(macro),
                     mw(sequential + combinational + macro)])
    table(f"Power by unit without the clock network, run {run_name} (mW)",
          ["unit", "cells", "sequential", "combinational", "macro", "total"], rows)

    # clock network
    with open(clock_file) as handle:
        network = list(csv.DictReader(handle, delimiter="\t"))
    if not network:
        fail(f"no row in {clock_file}")
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    levels = collections.defaultdict(collections.Counter)
    listed = set()
    for row in network:
        name = plain(row["instance"])
        if name not in power:
            fail(f"clock cell {name} has no power row")
        listed.add(name)
        values = power[name][1]
        kind = row["kind"]
        if kind == "tree":
            kind = "tree buffer, leaf" if int(row["flops"]) else "tree buffer, inner"
        entry = parts[kind]
        entry[0] += 1
        entry[1] += values[0]
        entry[2] += values[1]
        entry[3] += float(row["pin_cap_ff"])
        entry[4] += float(row["wire_cap_ff"])
        levels[int(row["level"])][row["cell"]] += 1
    missed = [name for name, group in groups.items() if group == "clock" and name not in listed]
    if missed:
        fail(f"{len(missed)} cells of sign-off's clock group are not in {clock_file}, {missed[0]} first")
    rows = []
    for kind, (count, internal, switching, pin_cap, wire_cap) in sorted(parts.items()):
        rows.append([kind, str(count), mw(internal), mw(switching), f"{pin_cap / 1e3:.1f}", f"{wire_cap / 1e3:.1f}"])
    table(f"Clock network, run {run_name}",
          ["cells", "count", "internal (mW)", "switching of the driven nets (mW)", "pin load (pF)", "wire load (pF)"], rows)

    flops = sum(int(row["flops"]) for row in network)
    leaf = parts["tree buffer, leaf"]
    print(f"The leaf nets drive {flops} flop clock pins. Their switching power is that of "
          f"{leaf[3] / 1e3:.1f} pF of pins and {leaf[4] / 1e3:.1f} pF of wire.")
    print()

    cells = sorted({cell for counter in levels.values() for cell in counter})
    rows = [[str(level)] + [str(levels[level][cell]) for cell in cells] for level in sorted(levels)]
    table(f"Clock cells by level below the port and by cell, run {run_name}", ["level"] + cells, rows)

    # repair and hold buffers
    # Synthesis removes its own buffers, so those outside the clock network
    # come from repair.
    repair = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, values) in power.items():
        if name in listed or not cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            continue
        kind = "delay cell (hold)" if cell.startswith("sg13g2_dlygate") else cell
        repair[kind][0] += 1
        repair[kind][1] += values[3]
    rows = [[kind, str(count), mw(value)] for kind, (count, value) in sorted(repair.items())]
    table(f"Buffers and delay cells outside the clock network, run {run_name}",
          ["cell", "count", "total (mW)"], rows)

    # register banks by clock branch and load rate
    period = None
    with open(f"{run}/power/clocks.log") as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["CLOCK", "clk_core"]:
                period = float(fields[2])
    if period is None:
        fail("power/clocks.log gives no period of clk_core")
    changes = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}$')
    with open(f"{run}/activity/activity.tcl") as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                changes[plain(match.group(1)).replace(".", "/")] = float(match.group(2)) * period
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
    with open(os.path.splitext(clock_file)[0] + "_flops.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = plain(row["instance"])
            if name not in power:
                fail(f"flip-flop {name} has no power row")
            bank = re.sub(r"(\[\d+\])*\$.*$", "", name)
            entry = banks[bank]
            entry[0] += 1
            key = name.replace(".", "/")
            if key not in changes:
                fail(f"flip-flop {name} has no output activity in activity/activity.tcl")
            entry[1] += changes[key]
            entry[2] += power[name][1][3]
            entry[3].add(row["branch"])
    if not banks:
        fail("no flip-flop in the branch table")
    rows = []
    for bank, (count, rate, watts, branch) in sorted(banks.items(), key=lambda item: -item[1][2]):
        if branch != {"clk_core"} or count < 8:
            continue
        rows.append([f"``{bank}``", str(count), f"{rate / count:.4f}", mw(watts)])
    table(f"Banks of 8 or more flip-flops on the ungated clk_core tree, run {run_name}",
          ["bank", "flip-flops", "output changes per cycle and flop", "power (mW)"], rows[:25])
    gated = collections.Counter()
    for bank, (count, rate, watts, branch) in banks.items():
        gated["ungated" if branch <= {"clk_core", "hclk"} else "gated"] += count
    print(f"Of {sum(gated.values())} flip-flops, {gated['gated']} sit behind a clock gate "
          f"and {gated['ungated']} on the free clocks.")
    print()


if __name__ == "__main__":
    main()

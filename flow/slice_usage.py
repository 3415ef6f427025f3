#!/usr/bin/env python3
"""Slices occupied by a placed nextpnr netlist, in all and by unit, with the slices that hold logic or flip-flops only."""
import collections
import json
import re
import sys

LOGIC = ("TRELLIS_COMB", "TRELLIS_RAMW")


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_engine"):
        layer = parts[2] if len(parts) > 2 and parts[2].startswith("layer") else "control"
        return f"engine {layer}"
    if parts[0].startswith("g_link"):
        return "link receivers"
    if parts[0].startswith("$") or len(parts) == 1:
        return "top level"
    return parts[0]


def main(netlist, report):
    with open(report) as handle:
        utilization = json.load(handle).get("utilization", {})
    if "TRELLIS_COMB" not in utilization:
        sys.exit(f"slice_usage: {report} has no TRELLIS_COMB utilization")
    available = utilization["TRELLIS_COMB"]["available"] // 2

    with open(netlist) as handle:
        design = json.load(handle)
    top = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))

    slices = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    for name, cell in top["cells"].items():
        if cell["type"] not in LOGIC + ("TRELLIS_FF",):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/SLICE([A-D])", bel)
        if not match:
            sys.exit(f"slice_usage: {name} has no slice placement ({bel!r})")
        entry = slices[match.groups()]
        entry[0 if cell["type"] in LOGIC else 1] += 1
        entry[2][unit_of(name)] += 1
    if not slices:
        sys.exit(f"slice_usage: {netlist} has no placed slice cells")

    units = collections.defaultdict(collections.Counter)
    for logic, flops, owners in slices.values():
        counts = units[owners.most_common(1)[0][0]]
        counts["slices"] += 1
        counts["logic"] += logic
        counts["flops"] += flops
        counts["flops only"] += logic == 0
        counts["logic only"] += flops == 0
        counts["part full"] += logic + flops < 4

    used = len(slices)
    print(f"slices occupied: {used} of {available} ({100.0 * used / available:.1f}%)")
    columns = ("slices", "logic", "flops", "flops only", "logic only", "part full")
    print("| Unit | " + " | ".join(columns) + " |")
    print("|---" * (len(columns) + 1) + "|")
    for unit, counts in sorted(units.items(), key=lambda item: -item[1]["slices"]):
        print(f"| {unit} | " + " | ".join(f"{counts[column]:,}" for column in columns) + " |")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: slice_usage.py PLACED.json REPORT.json")
    main(sys.argv[1], sys.argv[2])

#!/usr/bin/env python3
"""Placement wirelength of a nextpnr --write netlist, by unit and by net group.

usage: flow/wirelength.py PLACED.json [PREFIX [COUNT]]

Without PREFIX it prints the half-perimeter wirelength (HPWL, in tiles) of every net, summed by
the first part of the net's name (the unit instance: u_readout, g_engine[2], ...), with the
count of nets and the mean. With PREFIX it sums the nets whose names start with PREFIX by their
name with every index replaced by [], which shows which buses of a unit cost the wire. Nets
driven by a DCCA (the global clock networks) are left out, as their routing is dedicated.

It fails on a netlist without placed cells, a placed cell whose location does not parse, or a
net bit without a name, so that an unplaced or foreign file never reads as zero.
"""
import collections
import json
import re
import sys

LOCATION = re.compile(r"^X(\d+)/Y(\d+)/")


def load(path):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        sys.exit("wirelength: expected one module in %s, found %d" % (path, len(modules)))
    return next(iter(modules.values()))


def net_pins(module):
    pins = collections.defaultdict(list)
    driver_type = {}
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = LOCATION.match(bel)
        if not match:
            sys.exit("wirelength: cannot read the location %s of %s" % (bel, name))
        placed += 1
        x, y = int(match.group(1)), int(match.group(2))
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((x, y))
                    if cell.get("port_directions", {}).get(port) == "output":
                        driver_type[bit] = cell["type"]
    if placed == 0:
        sys.exit("wirelength: no placed cell (no NEXTPNR_BEL attribute); is this a placed netlist?")
    return pins, driver_type


def bit_names(module):
    names = {}
    for name, info in module["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and bit not in names:
                names[bit] = name
    return names


def group_key(name, prefix):
    if prefix is None:
        return name.split(".")[0]
    key = re.sub(r"\[\d+\]", "[]", name[len(prefix):])
    key = re.sub(r"_TRELLIS_FF_Q(_\d+)?", "_FF", key)
    return re.sub(r"\$\d+", "$", key)


def main():
    if len(sys.argv) < 2 or len(sys.argv) > 4:
        sys.exit("usage: flow/wirelength.py PLACED.json [PREFIX [COUNT]]")
    prefix = sys.argv[2] if len(sys.argv) > 2 else None
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 30
    module = load(sys.argv[1])
    pins, driver_type = net_pins(module)
    names = bit_names(module)

    total = 0
    nets = 0
    length = collections.Counter()
    members = collections.Counter()
    for bit, locations in pins.items():
        if len(locations) < 2 or driver_type.get(bit) == "DCCA":
            continue
        if bit not in names:
            sys.exit("wirelength: net bit %d has no name" % bit)
        xs = [x for x, _ in locations]
        ys = [y for _, y in locations]
        hpwl = max(xs) - min(xs) + max(ys) - min(ys)
        total += hpwl
        nets += 1
        name = names[bit]
        if prefix is not None and not name.startswith(prefix):
            continue
        key = group_key(name, prefix)
        length[key] += hpwl
        members[key] += 1

    print("total HPWL %d over %d nets" % (total, nets))
    shown = sum(length.values())
    if prefix is not None:
        print("nets under %s: HPWL %d (%.1f%%)" % (prefix, shown, 100.0 * shown / total))
    for key, value in length.most_common(count):
        print("%-60s %8d %5.1f%%  nets %6d  mean %6.1f" % (key[:60], value, 100.0 * value / total,
                                                         members[key], value / members[key]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Delete the cells of whole units from a synthesized netlist, for a diagnostic placement.

usage: flow/study/cut_units.py IN.json OUT.json UNIT [UNIT...]

Every cell whose name starts with UNIT. (u_trace, u_spy, ...) is deleted from module ofu_top of a
flattened Yosys JSON netlist, and every bit that only those cells drove is tied to 0 at its loads.
Logic that fed only the deleted units stays, so the result is an upper bound of the design
without them. It is never a design to build: run H of runs/full-size-pnr uses it to measure how
much of the placement's wirelength each unit causes.
"""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: flow/study/cut_units.py IN.json OUT.json UNIT [UNIT...]")
    source, target = sys.argv[1], sys.argv[2]
    prefixes = tuple(unit + "." for unit in sys.argv[3:])
    with open(source) as handle:
        netlist = json.load(handle)
    module = netlist["modules"]["ofu_top"]

    removed = {name for name in module["cells"] if name.startswith(prefixes)}
    if not removed:
        sys.exit("cut_units: no cell under %s" % ", ".join(sys.argv[3:]))
    dead = set()
    for name in removed:
        cell = module["cells"][name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                dead.update(bit for bit in bits if isinstance(bit, int))
    for name in removed:
        del module["cells"][name]

    # Bits that a remaining cell or a top-level input also drives stay.
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                dead.difference_update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] == "input":
            dead.difference_update(bit for bit in port["bits"] if isinstance(bit, int))

    def tie(bits):
        return ["0" if isinstance(bit, int) and bit in dead else bit for bit in bits]

    for cell in module["cells"].values():
        for port in cell["connections"]:
            if cell["port_directions"][port] == "input":
                cell["connections"][port] = tie(cell["connections"][port])
    for port in module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = tie(port["bits"])
    for name in list(module["netnames"]):
        if any(isinstance(bit, int) and bit in dead for bit in module["netnames"][name]["bits"]):
            del module["netnames"][name]

    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print("cut_units: deleted %d cells, tied %d bits to 0" % (len(removed), len(dead)))


if __name__ == "__main__":
    main()

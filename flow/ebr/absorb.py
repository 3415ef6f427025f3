# Moves the fabric register behind each 36-bit pseudo-dual-port DP16KD into the block's own
# output registers (REGMODE_A and REGMODE_B = OUTREG). Works on a flattened Yosys JSON netlist.
# usage: python3 flow/ebr/absorb.py in.json top out.json
import json
import sys
from collections import defaultdict

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"][sys.argv[2]]
cells = module["cells"]

# LOADS
loads = defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"][port] == "input":
            for bit in bits:
                if isinstance(bit, int):
                    loads[bit].append((name, port))


def width(value):
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


# A register qualifies when it is the only load of its read bit, is clocked on the rising
# edge of the read clock, and has a constant enable and no reset, so that the block register
# (OCE and RST tied off) behaves exactly like it from the first read on.
def qualifying_register(bit, clock):
    sinks = loads.get(bit, [])
    if len(sinks) != 1:
        return None
    name, port = sinks[0]
    cell = cells[name]
    p = cell["parameters"]
    c = cell["connections"]
    if cell["type"] != "TRELLIS_FF" or port != "DI":
        return None
    if c["CLK"] != [clock] or p.get("CLKMUX", "CLK") != "CLK":
        return None
    if p.get("CEMUX", "CE").strip() != "1" or c.get("LSR", ["0"]) != ["0"]:
        return None
    return name


# BLOCKS
absorbed_blocks = 0
absorbed_registers = 0
skipped = []
for name in sorted(n for n, x in cells.items() if x["type"] == "DP16KD"):
    cell = cells[name]
    p = cell["parameters"]
    c = cell["connections"]
    if width(p["DATA_WIDTH_A"]) != 36 or width(p["DATA_WIDTH_B"]) != 36:
        skipped.append((name, "not 36/36"))
        continue
    if p.get("REGMODE_A") != "NOREG" or p.get("REGMODE_B") != "NOREG" or p.get("CLKBMUX", "CLKB") != "CLKB":
        skipped.append((name, "mode"))
        continue
    if c["RSTA"] != ["0"] or c["RSTB"] != ["0"]:
        skipped.append((name, "reset"))
        continue
    clock = c["CLKB"][0]
    pairs = {}
    complete = True
    for port in [f"DO{side}{i}" for side in "AB" for i in range(18)]:
        bit = c[port][0]
        if not isinstance(bit, int) or not loads.get(bit):
            continue
        register = qualifying_register(bit, clock)
        if register is None:
            complete = False
            break
        pairs[port] = register
    if not complete or not pairs:
        skipped.append((name, "read bit without a single plain register"))
        continue

    # Both halves are set, because nextpnr times DOA from REGMODE_A and DOB from REGMODE_B.
    for port, register in pairs.items():
        c[port] = cells[register]["connections"]["Q"]
        del cells[register]
    p["REGMODE_A"] = "OUTREG"
    p["REGMODE_B"] = "OUTREG"
    c["OCEA"] = ["1"]
    c["OCEB"] = ["1"]
    absorbed_blocks += 1
    absorbed_registers += len(pairs)

json.dump(netlist, open(sys.argv[3], "w"), indent=1)
print(f"absorb: {absorbed_registers} registers into {absorbed_blocks} DP16KD, {len(skipped)} blocks skipped")
for name, reason in skipped:
    print(f"absorb: skipped {name} ({reason})")

import json
import sys
from collections import Counter, defaultdict

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"][sys.argv[2]]
cells = module["cells"]

# DRIVERS AND LOADS
driver = {}
loads = defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if cell["port_directions"][port] == "output":
                driver[bit] = (name, port)
            else:
                loads[bit].append((name, port))

# EBR READ NETS
read_nets = {}
for name, cell in cells.items():
    if cell["type"] != "DP16KD":
        continue
    for port, bits in cell["connections"].items():
        if port.startswith("DO") and isinstance(bits[0], int) and loads.get(bits[0]):
            read_nets[bits[0]] = (name, port)

single_ff = []
other = Counter()
for bit, (ebr, port) in read_nets.items():
    sinks = loads[bit]
    kinds = Counter(cells[c]["type"] + "." + p for c, p in sinks)
    if len(sinks) == 1 and cells[sinks[0][0]]["type"] == "TRELLIS_FF" and sinks[0][1] == "DI":
        single_ff.append(sinks[0][0])
    else:
        other[tuple(sorted(kinds.items()))] += 1

params = Counter()
for name, cell in cells.items():
    if cell["type"] == "DP16KD":
        p = cell["parameters"]
        params[tuple(str(p.get(k, "-")) for k in ("DATA_WIDTH_A", "DATA_WIDTH_B", "REGMODE_A", "REGMODE_B"))] += 1

ff_kinds = Counter()
q_fanout = []
for ff in single_ff:
    p = cells[ff]["parameters"]
    c = cells[ff]["connections"]
    ff_kinds[(p.get("CLKMUX"), p.get("CEMUX"), p.get("LSRMUX"), p.get("REGSET"), p.get("SRMODE"),
              str(c.get("CE")), str(c.get("LSR")))] += 1
    q_fanout.append(len(loads.get(c["Q"][0], [])))

print("DP16KD (DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B):", dict(params))
print("read nets with a load:", len(read_nets))
print("read nets whose only load is a TRELLIS_FF DI:", len(single_ff))
print("other read nets:", dict(other))
print("FF settings (CLKMUX, CEMUX, LSRMUX, REGSET, SRMODE, CE, LSR):")
for k, v in ff_kinds.items():
    print("  ", v, k)
print("fanout of those FF outputs:", dict(sorted(Counter(q_fanout).items())), "total loads", sum(q_fanout))

import json
import sys

# Worst arrival at registers fed straight from EBR read pins, from a nextpnr report of the engine.
# nextpnr lists only loads that are register inputs, so reads into logic are not seen here.
for path in sys.argv[1:]:
    report = json.load(open(path))
    worst = 0.0
    nets = 0
    loads = 0
    for net in report["detailed_net_timings"]:
        if not net["port"].startswith("DO"):
            continue
        nets += 1
        loads += len(net["endpoints"])
        worst = max([worst] + [e["delay"][1] if isinstance(e["delay"], list) else e["delay"] for e in net["endpoints"]])
    fmax = report["fmax"]["clk_sys"]["achieved"]
    print(f"{path.rsplit('/', 1)[-1]}: clk_sys {fmax:.2f} MHz, {nets} read nets into registers ({loads} loads), latest arrival {worst:.2f} ns")

import json
import sys

# Launch clock and clock-to-out of every EBR output net, from a nextpnr report.
for path in sys.argv[1:]:
    report = json.load(open(path))
    events = sorted({(n["port"][:3], n["event"]) for n in report["detailed_net_timings"] if n["port"].startswith("DO")})
    worst = {}
    for critical in report["critical_paths"]:
        first = critical["path"][0]
        if first["from"]["port"].startswith("DO"):
            worst[critical["from"]] = (first["from"]["port"], round(first["delay"], 3))
    fmax = {clock: round(v["achieved"], 1) for clock, v in report["fmax"].items()}
    print(path.rsplit("/", 1)[-1], "launch:", events, "clock-to-out:", worst, "fmax:", fmax)

#!/usr/bin/env python3
"""Write the sites of the DP16KD and MULT18X18D cells of a placed nextpnr netlist as JSON.

usage: flow/study/sites.py PLACED.json OUT.json

The map (cell name to BEL) is read by flow/study/regions.py through OFU_STUDY_SITES.
"""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: flow/study/sites.py PLACED.json OUT.json")
with open(sys.argv[1]) as handle:
    modules = json.load(handle)["modules"]
sites = {}
for module in modules.values():
    for name, cell in module["cells"].items():
        if cell["type"] in ("DP16KD", "MULT18X18D"):
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if bel is None:
                sys.exit("sites: %s is not placed" % name)
            sites[name] = bel
if not sites:
    sys.exit("sites: no DP16KD or MULT18X18D in %s" % sys.argv[1])
with open(sys.argv[2], "w") as handle:
    json.dump(sites, handle, indent=0)
print("sites: %d cells" % len(sites))

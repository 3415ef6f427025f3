# nextpnr pre-place script for diagnostic placements: the engine floorplan of flow/floorplan.py,
# then the regions named in OFU_STUDY_REGIONS, items separated by ";", each
#   NAME:X0:Y0:X1:Y1:CELLTYPE:REGEX
# which puts every cell of type CELLTYPE (or any type for *) whose name matches REGEX into the
# rectangle. The first item that matches a cell wins. With OFU_STUDY_SITES naming a JSON map of
# cell name to BEL, the DP16KD and MULT18X18D cells named in it are fixed at those sites instead.
# Used by run H of runs/full-size-pnr; never part of a release.
import json
import os
import re

exec(open("flow/floorplan.py").read())

made = set()
study_rules = []
for item in [text for text in os.environ.get("OFU_STUDY_REGIONS", "").split(";") if text.strip()]:
    name, x0, y0, x1, y1, cell_type, pattern = item.split(":", 6)
    if name not in made:
        ctx.createRectangularRegion(name, int(x0), int(y0), int(x1), int(y1))
        made.add(name)
    study_rules.append((re.compile(pattern), cell_type, name))

counts = {}
for cell_name, cell in list(ctx.cells):
    for pattern, cell_type, region in study_rules:
        if (cell_type == "*" or cell.type == cell_type) and pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] = counts.get(region, 0) + 1
            break
if study_rules:
    print("study regions: %s" % sorted(counts.items()))

sites_file = os.environ.get("OFU_STUDY_SITES")
if sites_file:
    with open(sites_file) as handle:
        sites = json.load(handle)
    fixed = 0
    for cell_name, cell in list(ctx.cells):
        if cell.type in ("DP16KD", "MULT18X18D") and cell_name in sites:
            cell.setAttr("BEL", sites[cell_name])
            fixed += 1
    print("study sites: %d cells fixed" % fixed)

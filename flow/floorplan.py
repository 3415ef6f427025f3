# nextpnr pre-place script: each network engine is placed in its own quarter of the die, which
# holds exactly a quarter of the MULT18X18D sites (13 of each row of 52), so that an engine's
# multipliers, weight memories and adder trees sit together. The timing unit has a small region
# at its pads. Other units are not constrained unless OFU_FLOORPLAN_EXTRA names regions for them
# (run F of runs/full-size-pnr; links, one box per link receiver at its bank corner), and
# OFU_FLOORPLAN_MARGIN widens every engine region by that many columns on each side. The default
# of 6 lets neighbouring engines share a band of columns, which gave a shorter placement than
# disjoint quarters on both seeds tried in run I.
import os
import re
import sys

# The scripts run from the checkout root, as every caller of nextpnr in the flow does.
sys.path.insert(0, "flow")
from quarters import ENGINES, engine_quarters  # noqa: E402

# ENGINE REGIONS
quarters, width, height = engine_quarters(ctx)
margin = int(os.environ.get("OFU_FLOORPLAN_MARGIN", "6"))
for k, (first, last) in enumerate(quarters):
    x0 = max(0, first - margin)
    x1 = min(width, last + margin)
    ctx.createRectangularRegion("engine%d" % k, x0, 0, x1, height)
    print("floorplan: engine%d in x %d to %d, y 0 to %d" % (k, x0, x1, height))

rules = [(re.compile(r"^g_engine\[%d\]\." % k), "engine%d" % k) for k in range(ENGINES)]

# TIMING UNIT
# The bunch counter is placed beside the pad flops of bc_reset, ev_reset and l1_accept on the
# left edge (y 20 and near), because the sampled bc_reset enters the counter in the tick of its
# sample. The per-consumer copies of the read strobe, the read bunch and the phase stay free, so
# that each lands beside its unit.
ctx.createRectangularRegion("timing", 1, 10, 16, 32)
rules.append((re.compile(r"^u_timing\.(?!g_read_strobe|g_read_bunch|phase_out_link)"), "timing"))

# OTHER REGIONS
half = width // 2
extra = [name for name in os.environ.get("OFU_FLOORPLAN_EXTRA", "").split(",") if name]
for name in extra:
    if name == "spy":
        ctx.createRectangularRegion("left_half", 0, 0, half, height)
        ctx.createRectangularRegion("right_half", half + 1, 0, width, height)
        rules.append((re.compile(r"^u_spy\.g_link\[[01]\]\."), "left_half"))
        rules.append((re.compile(r"^u_spy\.g_link\[[23]\]\."), "right_half"))
    elif name == "readout_upper":
        ctx.createRectangularRegion("readout", half + 1, 0, width, 52)
        rules.append((re.compile(r"^u_readout\."), "readout"))
    elif name == "readout_lower":
        ctx.createRectangularRegion("readout", half + 1, 56, width, height)
        rules.append((re.compile(r"^u_readout\."), "readout"))
    elif name == "links":
        boxes = [(0, 55, 40, height), (0, 0, 40, 45), (width - 40, 0, width, 45), (width - 40, 55, width, height)]
        for link, (x0, y0, x1, y1) in enumerate(boxes):
            ctx.createRectangularRegion("link%d" % link, x0, y0, x1, y1)
            rules.append((re.compile(r"^g_link\[%d\]\.u_link_rx\." % link), "link%d" % link))
    elif name == "hub":
        ctx.createRectangularRegion("hub", 32, 16, 95, 56)
        rules.append((re.compile(r"^(u_match|u_sort)\."), "hub"))
    else:
        raise RuntimeError("floorplan: unknown region set %s" % name)

# CELLS
placed = {}
for name, cell in list(ctx.cells):
    for pattern, region in rules:
        if pattern.match(name):
            ctx.constrainCellToRegion(name, region)
            placed[region] = placed.get(region, 0) + 1
            break
print("floorplan: cells per region %s" % sorted(placed.items()))
if any(placed.get("engine%d" % k, 0) == 0 for k in range(ENGINES)):
    raise RuntimeError("floorplan: an engine region received no cells")
if placed.get("timing", 0) == 0:
    raise RuntimeError("floorplan: the timing region received no cells")

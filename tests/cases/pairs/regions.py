# usage: nextpnr-ecp5 ... --pre-place tests/cases/pairs/regions.py
import re

# Each flop of a chain is held in its own band of columns, so every pair starts tens of tiles apart.
bands = [
    ("source", 1, 12, 15, 45, r"^(level|reset_request)_TRELLIS_FF_Q"),
    ("fill", 14, 38, 2, 93, r"^fill_TRELLIS_FF_Q"),
    ("first", 40, 50, 15, 45, r"\.(meta_TRELLIS_FF_Q|chain_TRELLIS_FF_Q$)"),
    ("middle", 75, 85, 15, 45, r"\.chain_TRELLIS_FF_Q_1$"),
    ("last", 112, 124, 15, 45, r"TRELLIS_FF"),
]
for region, x0, x1, y0, y1, pattern in bands:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {}
for name, cell in list(ctx.cells):
    if cell.type != "TRELLIS_FF":
        continue
    region = next(region for region, x0, x1, y0, y1, pattern in bands if re.search(pattern, name))
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1
print("regions: flops per band %s" % sorted(counts.items()))

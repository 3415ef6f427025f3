# nextpnr pre-place script: each network engine is placed in its own quarter of the die, which
# holds exactly a quarter of the MULT18X18D sites (13 of each row of 52), so that an engine's
# multipliers, weight memories and adder trees sit together. Other units are not constrained.
import re

ENGINES = 4

columns = set()
width = height = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x)
    height = max(height, location.y)
    if ctx.getBelType(bel) == "MULT18X18D":
        columns.add(location.x)
dsp_columns = sorted(columns)
per_engine = len(dsp_columns) // ENGINES

# REGIONS
# A boundary lies halfway between the last multiplier column of one quarter and the first of the next.
bounds = [0]
for k in range(1, ENGINES):
    bounds.append((dsp_columns[k * per_engine - 1] + dsp_columns[k * per_engine]) // 2)
bounds.append(width)

for k in range(ENGINES):
    x0 = bounds[k] if k == 0 else bounds[k] + 1
    ctx.createRectangularRegion("engine%d" % k, x0, 0, bounds[k + 1], height)
    print("floorplan: engine%d in x %d to %d, y 0 to %d" % (k, x0, bounds[k + 1], height))

# CELLS
pattern = re.compile(r"^g_engine\[(\d)\]\.")
placed = [0] * ENGINES
for name, cell in list(ctx.cells):
    match = pattern.match(name)
    if match:
        engine = int(match.group(1))
        ctx.constrainCellToRegion(name, "engine%d" % engine)
        placed[engine] += 1
print("floorplan: cells per engine region %s" % placed)
if min(placed) == 0:
    raise RuntimeError("floorplan: an engine region received no cells")

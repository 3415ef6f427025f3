# nextpnr pre-place script for the engine out of context: every cell goes into the quarter of the
# die that flow/floorplan.py gives engine OFU_ENGINE_QUARTER in the whole design.
import os

ENGINES = 4
quarter = int(os.environ["OFU_ENGINE_QUARTER"])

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

bounds = [0]
for k in range(1, ENGINES):
    bounds.append((dsp_columns[k * per_engine - 1] + dsp_columns[k * per_engine]) // 2)
bounds.append(width)

x0 = bounds[quarter] if quarter == 0 else bounds[quarter] + 1
ctx.createRectangularRegion("quarter", x0, 0, bounds[quarter + 1], height)
count = 0
for name, cell in list(ctx.cells):
    ctx.constrainCellToRegion(name, "quarter")
    count += 1
print("quarter: %d cells in x %d to %d, y 0 to %d" % (count, x0, bounds[quarter + 1], height))

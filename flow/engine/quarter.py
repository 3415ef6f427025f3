# nextpnr pre-place script for the engine out of context: every cell goes into the quarter of the
# die that flow/floorplan.py gives engine OFU_ENGINE_QUARTER in the whole design.
import os
import sys

sys.path.insert(0, "flow")
from quarters import engine_quarters  # noqa: E402

quarters, width, height = engine_quarters(ctx)
x0, x1 = quarters[int(os.environ["OFU_ENGINE_QUARTER"])]
ctx.createRectangularRegion("quarter", x0, 0, x1, height)
count = 0
for name, cell in list(ctx.cells):
    ctx.constrainCellToRegion(name, "quarter")
    count += 1
print("quarter: %d cells in x %d to %d, y 0 to %d" % (count, x0, x1, height))

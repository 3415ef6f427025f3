# usage: nextpnr-ecp5 ... --pre-route tests/cases/pairs/crowd.py (from the checkout root)
import os
import re

# Every flop site within the hook's limit of the second flop of level bit 0 is taken by a filler
# flop, legal or not, before the hook runs, so the hook must find no site for the first flop.
hook = "flow/crossings/pairs.py"
with open(hook) as handle:
    hook_text = handle.read()
# The hook's search limit is lowered for this case, so that a small design can fill it.
RADIUS = 16
os.environ["OFU_PAIRS_LIMIT"] = str(RADIUS)
anchor = ctx.getBelLocation(ctx.cells["u_level_sync.stable_TRELLIS_FF_Q"].bel)


def crowded(bel):
    location = ctx.getBelLocation(bel)
    return abs(location.x - anchor.x) + abs(location.y - anchor.y) <= RADIUS


fillers = []
for name, cell in ctx.cells:
    if re.match(r"fill_TRELLIS_FF_Q", name) and not crowded(cell.bel):
        fillers.append(cell)

free = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF" and ctx.checkBelAvail(bel) and crowded(bel):
        free.append(bel)
if len(free) > len(fillers):
    raise RuntimeError("crowd: %d free sites but only %d filler flops" % (len(free), len(fillers)))

for bel, cell in zip(free, fillers):
    strength = cell.belStrength
    ctx.unbindBel(cell.bel)
    ctx.bindBel(bel, cell, strength)
print("crowd: %d flop sites filled around X%d/Y%d" % (len(free), anchor.x, anchor.y))

exec(compile(hook_text, hook, "exec"))

# nextpnr pre-place script for the second pass of a seeded placement (flow/seeded.sh). Every cell
# goes back to its site of the first pass, except the cells of the boxed units, which are freed and
# constrained to their boxes, and the cells that the first pass put inside a box, which are freed and
# kept out of the boxes. The simulated-annealing placer then places only the freed cells.
#
# OFU_SEED_BELS names the cell-to-site table of the first pass, OFU_SEED_BOXES the boxes
# (NAME=X0,Y0,X1,Y1[;NAME=...], names of flow/regions.py units).
import collections
import os
import sys

sys.path.insert(0, "flow")
import regions  # noqa: E402

boxes = {}
for item in [text for text in os.environ["OFU_SEED_BOXES"].split(";") if text.strip()]:
    name, corners = item.split("=")
    boxes[name] = tuple(int(value) for value in corners.split(","))

first_pass = {}
with open(os.environ["OFU_SEED_BELS"]) as handle:
    for line in handle:
        cell_name, bel = line.rstrip("\n").split("\t")
        first_pass[cell_name] = bel


def box_of(x, y):
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return None


# REGIONS
by_tile = collections.defaultdict(list)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    by_tile[(location.x, location.y)].append(bel)
for name, (x0, y0, x1, y1) in boxes.items():
    ctx.createRectangularRegion(name, 0, 0, -1, -1)
    for x in range(x0, x1 + 1):
        for y in range(y0, y1 + 1):
            for bel in by_tile.get((x, y), []):
                ctx.addBelToRegion(name, bel)
ctx.createRectangularRegion("outside", 0, 0, -1, -1)
for (x, y), bels in by_tile.items():
    if box_of(x, y) is None:
        for bel in bels:
            ctx.addBelToRegion("outside", bel)

# CLUSTERS
# A carry chain, a distributed RAM, or a LUT with the one flip-flop that it feeds moves as one, so
# its cells are freed together or kept together.
parent = {}


def find(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for net_name, net in list(ctx.nets):
    driver = net.driver.cell
    if driver is None or driver.type not in regions.SLICE:
        continue
    users = []
    for user in net.users:
        if user.cell is not None and user.cell.type in regions.SLICE:
            users.append(user)
    paired = (driver.type == "TRELLIS_COMB" and net.driver.port in ("F", "OFX") and len(users) == 1
              and users[0].cell.type == "TRELLIS_FF" and users[0].port == "DI")
    if not (net.driver.port == "FCO" or driver.type == "TRELLIS_RAMW" or paired):
        continue
    for user in users:
        parent[find(user.cell.name)] = find(driver.name)

members = collections.defaultdict(list)
for cell_name, cell in list(ctx.cells):
    if cell.type in regions.SLICE:
        members[find(cell_name)].append(cell_name)

# CELLS
# A cluster goes to a box when most of its named cells belong to the box's unit. It is freed
# outside the boxes when the first pass put any of its cells in a box.
freed_in, freed_out, kept, missing, displaced = collections.Counter(), 0, 0, [], []
for root, cluster in members.items():
    units = collections.Counter(regions.region_of(name) for name in cluster)
    units.pop(None, None)
    unit = units.most_common(1)[0][0] if units else None
    inside = False
    for name in cluster:
        bel = first_pass.get(name)
        if bel is None:
            missing.append(name)
            continue
        location = ctx.getBelLocation(bel)
        if box_of(location.x, location.y) is not None:
            inside = True
    if unit in boxes:
        for name in cluster:
            ctx.constrainCellToRegion(name, unit)
        freed_in[unit] += len(cluster)
    elif inside:
        for name in cluster:
            ctx.constrainCellToRegion(name, "outside")
        displaced.append(cluster)
        freed_out += len(cluster)
    else:
        for name in cluster:
            if name in first_pass:
                ctx.bindBel(first_pass[name], ctx.cells[name], STRENGTH_STRONG)
        kept += len(cluster)
if missing:
    raise RuntimeError("seeded: %d cells have no site in the first pass, first %s" % (len(missing), missing[0]))

# Block RAMs, multipliers and the other placed cells keep their first-pass sites.
for cell_name, cell in list(ctx.cells):
    if cell.type in regions.SLICE or cell.bel is not None or "BEL" in cell.attrs:
        continue
    if cell_name in first_pass:
        ctx.bindBel(first_pass[cell_name], cell, STRENGTH_STRONG)
        kept += 1

# DISPLACED CELLS
# A displaced cell that is not part of a chain or a distributed RAM takes the nearest free site
# outside the boxes, so that it stays by its neighbours; the annealer places the rest.
free = collections.defaultdict(list)
for (x, y), bels in by_tile.items():
    if box_of(x, y) is None:
        for bel in bels:
            if ctx.checkBelAvail(bel):
                free[(x, y, ctx.getBelType(bel))].append(bel)
chained = set()
for net_name, net in list(ctx.nets):
    driver = net.driver.cell
    if driver is not None and (net.driver.port == "FCO" or driver.type == "TRELLIS_RAMW"):
        chained.add(driver.name)
        for user in net.users:
            if user.cell is not None:
                chained.add(user.cell.name)
settled = 0
for cluster in displaced:
    if any(name in chained for name in cluster):
        continue
    for name in cluster:
        cell = ctx.cells[name]
        origin = ctx.getBelLocation(first_pass[name])
        done = False
        for radius in range(1, 40):
            for x in range(origin.x - radius, origin.x + radius + 1):
                for y in range(origin.y - radius, origin.y + radius + 1):
                    if max(abs(x - origin.x), abs(y - origin.y)) != radius:
                        continue
                    candidates = free.get((x, y, cell.type), [])
                    for bel in list(candidates):
                        if not ctx.checkBelAvail(bel):
                            candidates.remove(bel)
                            continue
                        ctx.bindBel(bel, cell, STRENGTH_WEAK)
                        if ctx.isBelLocationValid(bel, False):
                            candidates.remove(bel)
                            done = True
                            break
                        ctx.unbindBel(bel)
                    if done:
                        break
                if done:
                    break
            if done:
                break
        if done:
            settled += 1
print("seeded: %d displaced cells settled beside their first-pass sites" % settled)

for name in boxes:
    print("seeded: %s box x %d to %d, y %d to %d, %d cells" % (name, boxes[name][0], boxes[name][2], boxes[name][1],
                                                           boxes[name][3], freed_in[name]))
print("seeded: %d cells kept at their first-pass sites, %d freed outside the boxes" % (kept, freed_out))

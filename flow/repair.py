# nextpnr pre-route script: stranded cells are moved back beside their neighbours, and then the
# synchronizer pairs are placed (flow/crossings/pairs.py).
#
# The static placer's strict legalization moves a cell outward from its analytic position until it
# finds a free site, and its refinement then moves cells by a few tiles only. A cell displaced far
# stays there, and a path through it gets two long routes (run N: the network layer's reply flop
# 59 columns from its logic, the trace capture's limit flag 28 columns from its own). A free LUT or
# flip-flop whose nearest neighbour is at least NEAR tiles away goes to the nearest legal site of
# the neighbours' median. A LUT moves together with the flip-flop that it feeds in its slice.
import collections
import statistics
import sys

sys.path.insert(0, "flow")
import regions  # noqa: E402
from netlist_access import SYNCHRONIZERS, items, source_file  # noqa: E402

NEAR = 10        # tiles to the nearest neighbour that make a cell stranded
SEARCH = 8       # tiles searched around the median
FANOUT = 24      # nets with more cells are not counted as neighbours
PASSES = 2


def feeds_flop(cell):
    info = items(cell.ports).get("F")
    if info is None or info.net is None:
        return False
    for user in info.net.users:
        if user.cell is not None and user.port == "DI":
            return True
    return False


def movable(cell):
    if cell.type == "TRELLIS_FF":
        if source_file(cell) in SYNCHRONIZERS:
            return False
    elif cell.type == "TRELLIS_COMB":
        if str(items(cell.params).get("MODE", "LOGIC")) != "LOGIC":
            return False
    else:
        return False
    if not cell.bel or cell.belStrength not in (STRENGTH_WEAK, STRENGTH_STRONG):
        return False
    region = regions.region_of(cell.name)
    if region is not None and (region.startswith("engine") or (region == "timing" and regions.STRIP_TIMING.match(
            regions.strip_name(cell.name)))):
        return False
    return True


# SITES
sites = {}
levels = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        sites[(location.x, location.y, location.z)] = bel
        levels[(location.x, location.y, kind)].append(location.z)


def connected(cell):
    result = set()
    for entry in cell.ports:
        if entry.second.net is not None:
            result.add(entry.first)
    return result


def site_of(bel):
    location = ctx.getBelLocation(bel)
    return location.x, location.y, location.z


def location_of(cell):
    return site_of(cell.bel)


# A flip-flop at z takes DI from the LUT at z - 1 of its tile.
def partner(cell):
    x, y, z = location_of(cell)
    if cell.type == "TRELLIS_FF":
        info = items(cell.ports).get("DI")
        if info is None or info.net is None or info.net.driver.cell is None:
            return None
        driver = info.net.driver.cell
        if driver.bel and location_of(driver) == (x, y, z - 1):
            return driver
        return None
    info = items(cell.ports).get("F")
    if info is None or info.net is None:
        return None
    for user in info.net.users:
        if user.cell is not None and user.port == "DI" and user.cell.bel and location_of(user.cell) == (x, y, z + 1):
            return user.cell
    return None


def neighbours(cell, skip):
    result = []
    for entry in cell.ports:
        net = entry.second.net
        if net is None or entry.first in ("CLK", "LSR", "CE") or len(net.users) + 1 > FANOUT:
            continue
        others = [net.driver.cell]
        for user in net.users:
            others.append(user.cell)
        for other in others:
            if other is not None and other.name not in skip and other.bel:
                location = ctx.getBelLocation(other.bel)
                result.append((location.x, location.y))
    return result


def m_input_free(x, y, z):
    if ctx.getBelType(sites[(x, y, z)]) != "TRELLIS_FF" or (x, y, z - 1) not in sites:
        return False
    beside = ctx.getBoundBelCell(sites[(x, y, z - 1)])
    if beside is None:
        return True
    info = items(beside.ports).get("M")
    return info is None or info.net is None


def try_group(group, offsets, x, y, z, strength):
    bels = []
    for cell, offset in zip(group, offsets):
        bel = sites.get((x, y, z + offset))
        if bel is None or not ctx.checkBelAvail(bel) or ctx.getBelType(bel) != cell.type:
            return False
        bels.append(bel)
    for cell, bel in zip(group, bels):
        ctx.bindBel(bel, cell, strength)
    if all(ctx.isBelLocationValid(bel, False) for bel in bels):
        return True
    for bel in bels:
        ctx.unbindBel(bel)
    return False


def relocate(group, centre):
    old = [cell.bel for cell in group]
    strength = group[0].belStrength
    for cell in group:
        ctx.unbindBel(cell.bel)
    lowest = min(site_of(bel)[2] for bel in old)
    offsets = [site_of(bel)[2] - lowest for bel in old]
    lone_flop = len(group) == 1 and group[0].type == "TRELLIS_FF"
    for radius in range(0, SEARCH + 1):
        for x in range(centre[0] - radius, centre[0] + radius + 1):
            for y in range(centre[1] - radius, centre[1] + radius + 1):
                if max(abs(x - centre[0]), abs(y - centre[1])) != radius:
                    continue
                for z in sorted(levels.get((x, y, group[0].type), [])):
                    if lone_flop and not m_input_free(x, y, z):
                        continue
                    if try_group(group, offsets, x, y, z, strength):
                        return True
    for cell, bel in zip(group, old):
        ctx.bindBel(bel, cell, strength)
    return False


# MOVES
moved, failed, saved = 0, 0, 0
examples = []
for attempt in range(PASSES):
    found = []
    for name, cell in list(ctx.cells):
        if not movable(cell):
            continue
        other = partner(cell)
        if other is not None and (not movable(other) or other.name < name):
            continue
        if other is None and (feeds_flop(cell) if cell.type == "TRELLIS_COMB" else "DI" in connected(cell)):
            continue
        group = [cell] if other is None else sorted([cell, other], key=lambda item: location_of(item)[2])
        names = {item.name for item in group}
        around = []
        for item in group:
            around.extend(neighbours(item, names))
        if len(around) < 2:
            continue
        x, y, _ = location_of(cell)
        nearest = min(abs(x - px) + abs(y - py) for px, py in around)
        if nearest >= NEAR:
            found.append((name, group, around, nearest))
    print("repair: pass %d, %d stranded groups" % (attempt + 1, len(found)), flush=True)
    for name, group, around, nearest in found:
        cell = group[0] if group[0].name == name else group[-1]
        x, y, _ = location_of(cell)
        centre = (int(statistics.median(px for px, _ in around)), int(statistics.median(py for _, py in around)))
        old_bels = [item.bel for item in group]
        before = sum(abs(x - px) + abs(y - py) for px, py in around)
        if relocate(group, centre):
            nx, ny, _ = location_of(cell)
            after = min(abs(nx - px) + abs(ny - py) for px, py in around)
            total = sum(abs(nx - px) + abs(ny - py) for px, py in around)
            if after >= nearest or total >= before:
                strength = group[0].belStrength
                for item in group:
                    ctx.unbindBel(item.bel)
                for item, bel in zip(group, old_bels):
                    ctx.bindBel(bel, item, strength)
                failed += len(group)
                continue
            moved += len(group)
            saved += nearest - after
            if len(examples) < 12:
                examples.append("%s (%d,%d) -> (%d,%d), nearest neighbour %d -> %d tiles" % (name, x, y, nx, ny,
                                                                                           nearest, after))
        else:
            failed += len(group)
print("repair: %d stranded cells moved beside their neighbours (%d tiles saved to the nearest neighbour), "
      "%d without a legal site within %d tiles" % (moved, saved, failed, SEARCH))
for line in examples:
    print("repair:   " + line)

exec(open("flow/crossings/pairs.py").read())

# usage: nextpnr-ecp5 ... --pre-route flow/crossings/pairs.py

import os
import sys

sys.path.insert(0, "flow")
from netlist_access import SYNCHRONIZERS, items, source_file  # noqa: E402

# The first flop of a synchronizer takes its input from another clock and drives a path with a
# whole period of slack, so the placer leaves it anywhere between its source and the second
# flop. Before routing it is moved into the slice of the next flop, or the nearest legal site.
RADIUS = 3     # tiles, beyond which a move is reported
LIMIT = int(os.environ.get("OFU_PAIRS_LIMIT", "32"))   # tiles, beyond which the hook fails
CLOCK_BUFFERS = ("DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKBRIDGECS")


# ACCESS TO THE NETLIST
def clock_name(net):
    for _ in range(8):
        driver = net.driver.cell
        if driver is None or driver.type not in CLOCK_BUFFERS:
            break
        ports = items(driver.ports)
        feed = ports.get("CLKI") or ports.get("CLK0") or ports.get("ECLKI")
        if feed is None or feed.net is None:
            break
        net = feed.net
    return net.name


def clock_of(cell):
    info = items(cell.ports).get("CLK")
    return None if info is None or info.net is None else clock_name(info.net)


def lut_input(cell):
    info = items(cell.ports).get("DI")
    if info is None or info.net is None or info.net.driver.cell is None:
        return None
    return info.net if info.net.driver.cell.type == "TRELLIS_COMB" else None


# CHAINS
# A link is a synchronizer flop whose Q drives the DI or M input of another synchronizer flop
# on the same clock, which is the pair that the routed crossing check measures.
flops = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and source_file(cell) in SYNCHRONIZERS:
        flops[name] = cell
if not flops:
    raise RuntimeError("synchronizer pairs: no flop from %s in the design" % " or ".join(SYNCHRONIZERS))

successors = {}
for name, cell in flops.items():
    q = items(cell.ports).get("Q")
    if q is None or q.net is None:
        continue
    clock = clock_of(cell)
    for user in q.net.users:
        if user.port in ("DI", "M") and user.cell.name in flops and clock_of(user.cell) == clock:
            successors.setdefault(name, []).append(user.cell.name)
if not successors:
    raise RuntimeError("synchronizer pairs: %d synchronizer flops but no chain among them" % len(flops))

# Every flop is moved after all of its successors, so a chain is handled from its last flop back.
depth = {}


def chain_depth(name, path=()):
    if name in path:
        raise RuntimeError("synchronizer pairs: %s is in a loop of synchronizer flops" % name)
    if name not in depth:
        depth[name] = 1 + max([chain_depth(following, path + (name,)) for following in successors.get(name, [])],
                              default=-1)
    return depth[name]


order = sorted(successors, key=lambda name: (chain_depth(name), name))


# SITES
flop_sites = {}
logic_sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        if kind == "TRELLIS_FF":
            flop_sites.setdefault((location.x, location.y), []).append((location.z, bel))
        else:
            logic_sites[(location.x, location.y, location.z)] = bel


def place_of(bel):
    location = ctx.getBelLocation(bel)
    return location.x, location.y, location.z // 8


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# A flop with several next flops must lie within the limit of the nearest, and the farthest
# decides the order as for a single next flop.
def candidates(targets, current):
    tiles = {(x, y) for x0, y0, _ in targets
             for x in range(x0 - LIMIT, x0 + LIMIT + 1) for y in range(y0 - LIMIT, y0 + LIMIT + 1)}
    result = []
    for x, y in tiles:
        for z, bel in flop_sites.get((x, y), []):
            place = (x, y, z // 8)
            if min(distance(place, target) for target in targets) > LIMIT:
                continue
            far = max(distance(place, target) for target in targets)
            other_slice = place not in targets
            total = sum(distance(place, target) for target in targets)
            result.append(((far, other_slice, bel != current, total, bel), bel))
    return [bel for key, bel in sorted(result)]


# A flop fed on DI sits beside the LUT that drives it, and moving it away switches it to the M
# input over general routing, as the packer does for a flop without a LUT. The arch flags are
# only refreshed when routing starts, so the M input of the new half slice is checked here: it
# is also the select of the wide multiplexer of the LUT beside the flop.
def m_input_free(bel):
    location = ctx.getBelLocation(bel)
    beside = ctx.getBoundBelCell(logic_sites[(location.x, location.y, location.z - 1)])
    if beside is None:
        return True
    info = items(beside.ports).get("M")
    return info is None or info.net is None


def move_to_m(cell, net):
    ctx.disconnectPort(cell.name, "DI")
    if "M" not in items(cell.ports):
        cell.addInput("M")
    ctx.connectPort(net.name, cell.name, "M")
    cell.setParam("SD", "0")


# MOVES
moved = 0
kept = 0
rewired = 0
far_moves = []
for name in order:
    cell = ctx.cells[name]
    if not cell.bel:
        raise RuntimeError("synchronizer pairs: %s is not placed" % name)
    targets = []
    for following in successors[name]:
        if not ctx.cells[following].bel:
            raise RuntimeError("synchronizer pairs: %s is not placed" % following)
        targets.append(place_of(ctx.cells[following].bel))
    current = cell.bel
    strength = cell.belStrength
    lut_net = lut_input(cell)
    ctx.unbindBel(current)

    chosen = None
    for bel in candidates(targets, current):
        if bel == current:
            chosen = bel
            ctx.bindBel(bel, cell, strength)
            break
        if not ctx.checkBelAvail(bel) or (lut_net is not None and not m_input_free(bel)):
            continue
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False):
            chosen = bel
            break
        ctx.unbindBel(bel)

    if chosen is None:
        ctx.bindBel(current, cell, strength)
        raise RuntimeError("synchronizer pairs: no legal flop site for %s within %d tiles of %s"
                           % (name, LIMIT, ", ".join(successors[name])))
    far = max(distance(place_of(chosen), target) for target in targets)
    if far > RADIUS:
        far_moves.append(name)
    if chosen == current:
        kept += 1
        if far > RADIUS:
            print("synchronizer pairs: %s left at %s, %d tiles from %s"
                  % (name, current, far, ", ".join(successors[name])))
        continue

    moved += 1
    if lut_net is not None:
        move_to_m(cell, lut_net)
        rewired += 1
    print("synchronizer pairs: %s from %s to %s, %d tiles from %s%s"
          % (name, current, chosen, far, ", ".join(successors[name]),
             ", DI moved to M" if lut_net is not None else ""))

print("synchronizer pairs: %d synchronizer flops, %d ahead of another, %d moved (%d from DI to M), %d in place"
      % (len(flops), len(successors), moved, rewired, kept))
if far_moves:
    print("synchronizer pairs: warning, %d flops end more than %d tiles from the next flop: %s"
          % (len(far_moves), RADIUS, ", ".join(far_moves)))

# nextpnr pre-place script: the units are constrained to the regions of flow/regions.py, and the
# capacity table of the packed netlist is written before placement. The run stops here, naming
# the region, when a region holds more logic cells or flip-flops than FILL_LIMIT of its sites or
# more block RAMs or multipliers than it has. Where regions share a band, the band's sites are
# counted once against the cells of all the regions that share it.
#
# OFU_FLOORPLAN selects the arrangement ("strips", the default, or "units"). OFU_STRIP_EXTRA names
# the regions of the per-unit table and the lane boxes lanes0 to lanes3 that are added to the
# strips (NAME[,NAME...]); unset, it is regions.STRIP_EXTRA, the four lane boxes, and set empty,
# the strips stand alone. OFU_CAPACITY_TXT
# names the file for the table. OFU_REGION_OVERRIDE replaces the rectangles of named regions
# (NAME=X0,Y0,X1,Y1[;NAME=...]) for studies and for the check's failing case.
import collections
import os
import sys

# The scripts run from the checkout root, as every caller of nextpnr in the flow does.
sys.path.insert(0, "flow")
import regions  # noqa: E402
from quarters import engine_quarters  # noqa: E402

arrangement = os.environ.get("OFU_FLOORPLAN", regions.ARRANGEMENT)

# REGION TABLE
lane_boxes = {}
if arrangement == "units":
    table = [(name, list(logic), list(block)) for name, logic, block in regions.REGIONS]
    shared = False
elif arrangement == "strips":
    quarters, width, height = engine_quarters(ctx)
    table = [("timing", [regions.TIMING_BOX], [regions.TIMING_BOX])]
    for k, (first, last) in enumerate(quarters):
        box = (max(0, first - regions.MARGIN), 0, min(width, last + regions.MARGIN), height)
        table.append(("engine%d" % k, [box], [box]))
    extra_text = os.environ.get("OFU_STRIP_EXTRA", ",".join(regions.STRIP_EXTRA))
    extra = [name for name in extra_text.split(",") if name.strip()]
    known = {name for name, _, _ in regions.REGIONS} | set(regions.STRIP_LANES)
    if set(extra) - known:
        raise RuntimeError("floorplan: unknown extra region %s" % ", ".join(sorted(set(extra) - known)))
    for name, logic, _ in regions.REGIONS:
        if name in extra:
            table.append((name, list(logic), list(logic)))
    for name, (pattern, box) in regions.STRIP_LANES.items():
        if name in extra:
            table.append((name, [box], [box]))
            lane_boxes[name] = pattern
    shared = True
else:
    raise RuntimeError("floorplan: unknown arrangement %s" % arrangement)
for item in [text for text in os.environ.get("OFU_REGION_OVERRIDE", "").split(";") if text.strip()]:
    name, corners = item.split("=")
    rectangle = tuple(int(value) for value in corners.split(","))
    table = [(entry[0], [rectangle], [rectangle] if shared else entry[2]) if entry[0] == name else entry
             for entry in table]
for name, logic, _ in table:
    print("floorplan: %s in %s" % (name, " and ".join("x %d to %d, y %d to %d" % (x0, x1, y0, y1) for x0, y0, x1, y1 in logic)))

# SITES
by_tile = collections.defaultdict(list)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    by_tile[(location.x, location.y)].append((bel, ctx.getBelType(bel)))

owners = collections.defaultdict(set)
kinds_of = {}
for name, logic, block in table:
    ctx.createRectangularRegion(name, 0, 0, -1, -1)
    for kinds, rectangles in ((regions.SLICE, logic), (regions.BLOCK, block)):
        for x0, y0, x1, y1 in rectangles:
            for x in range(x0, x1 + 1):
                for y in range(y0, y1 + 1):
                    for bel, kind in by_tile.get((x, y), []):
                        if (shared or (kind in kinds and not owners[bel])) and name not in owners[bel]:
                            owners[bel].add(name)
                            kinds_of[bel] = kind
                            ctx.addBelToRegion(name, bel)

sites = collections.defaultdict(collections.Counter)
for bel, holders in owners.items():
    for name in holders:
        sites[name][kinds_of[bel]] += 1

# CELLS
cell_region = {}
unnamed = []
for cell_name, cell in list(ctx.cells):
    if cell.type not in regions.FABRIC:
        continue
    region = regions.region_of(cell_name)
    for box, pattern in lane_boxes.items():
        if pattern.match(regions.strip_name(cell_name)):
            region = box
    if region is None:
        unnamed.append((cell_name, cell))
    else:
        cell_region[cell_name] = region

# The packer's own cells (carry feed-ins and chain ends) follow the cells on their nets. In the
# strips arrangement they stay free, as do the clusters below, which is how it legalizes.
for attempt in range(3 if not shared else 0):
    left = []
    for cell_name, cell in unnamed:
        votes = collections.Counter()
        for entry in cell.ports:
            net = entry.second.net
            if net is None:
                continue
            neighbours = [net.driver.cell]
            for user in net.users:
                neighbours.append(user.cell)
            for neighbour in neighbours:
                if neighbour is not None and neighbour.name in cell_region:
                    votes[cell_region[neighbour.name]] += 1
        if votes:
            cell_region[cell_name] = votes.most_common(1)[0][0]
        else:
            left.append((cell_name, cell))
    unnamed = left
if unnamed and not shared:
    raise RuntimeError("floorplan: %d fabric cells match no region, first %s" % (len(unnamed), unnamed[0][0]))

# A carry chain, a distributed RAM, or a LUT with the one flip-flop that it feeds is placed as one
# cluster, so its cells must share a region; a cluster split between two regions has no legal site
# and stops the legalizer. Each cluster takes the region of most of its cells.
def find(parent, name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


parent = {}
for net_name, net in (list(ctx.nets) if not shared else []):
    driver = net.driver.cell
    if driver is None or driver.name not in cell_region:
        continue
    users = []
    for user in net.users:
        if user.cell is not None and user.cell.name in cell_region:
            users.append(user)
    paired = (driver.type == "TRELLIS_COMB" and net.driver.port in ("F", "OFX") and len(users) == 1
              and users[0].cell.type == "TRELLIS_FF" and users[0].port == "DI")
    if not (net.driver.port == "FCO" or driver.type == "TRELLIS_RAMW" or paired):
        continue
    for user in users:
        parent[find(parent, user.cell.name)] = find(parent, driver.name)

# A tie goes to the cell met first, a load before its driver, so the order of the list matters.
clusters = collections.defaultdict(list)
for cell_name in parent:
    clusters[find(parent, cell_name)].append(cell_name)
moved = 0
for cluster_root, cluster in clusters.items():
    if cluster_root not in cluster:
        cluster.append(cluster_root)
    region = collections.Counter(cell_region[name] for name in cluster).most_common(1)[0][0]
    for name in cluster:
        if cell_region[name] != region:
            cell_region[name] = region
            moved += 1
print("floorplan: %d clusters, %d cells moved to the region of their cluster" % (len(clusters), moved))

# Only the cells of the arrangement's regions are constrained; the others are placed freely.
# In the strips arrangement the timing region takes the timing unit's own cells only, as the
# arrangement that legalized did.
table_names = {name for name, _, _ in table}
cell_region = {cell_name: region for cell_name, region in cell_region.items() if region in table_names
               and (not shared or region != "timing" or regions.STRIP_TIMING.match(regions.strip_name(cell_name)))}

cells = collections.defaultdict(collections.Counter)
for cell_name, region in cell_region.items():
    ctx.constrainCellToRegion(cell_name, region)
    cells[region][ctx.cells[cell_name].type] += 1

# CAPACITY TABLE
# Regions that share sites are also checked as one group: the sites of their union against the
# cells of all of them.
lines, errors = regions.capacity(cells, sites, [name for name, _, _ in table])
group_of = {}
for bel, holders in owners.items():
    holders = sorted(holders)
    for other in holders[1:]:
        group_of[find(group_of, other)] = find(group_of, holders[0])
groups = collections.defaultdict(list)
for name, _, _ in table:
    groups[find(group_of, name)].append(name)
for members in groups.values():
    if len(members) < 2:
        continue
    label = "+".join(members)
    union_sites = collections.Counter()
    for bel, holders in owners.items():
        if holders & set(members):
            union_sites[kinds_of[bel]] += 1
    union_cells = collections.Counter()
    for name in members:
        union_cells.update(cells.get(name, {}))
    group_lines, group_errors = regions.capacity({label: union_cells}, {label: union_sites}, [label])
    lines.append("shared band " + group_lines[1])
    errors.extend(group_errors)
text = "\n".join(lines) + "\n"
print(text, end="")
path = os.environ.get("OFU_CAPACITY_TXT")
if path:
    with open(path, "w") as handle:
        handle.write(text)
if errors:
    raise RuntimeError("floorplan: " + "; ".join(errors))

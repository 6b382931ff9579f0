import os
import sys

import odb
from openroad import Design, Tech

# The change's cells, named eco_*, stand where the stage script put them (the mean place of what
# they connect to). Each gets the free sites nearby whose met1 and met2 the frozen wires use least,
# since a pin under a full track pattern has no access and its net no way out. The places are
# written as lines of name, x, y and orientation.
COVER_WEIGHT_UM = 20.0
CROWD_LIMIT = 0.4
CELLS_PER_SHARE = 60
CROWDED_COST_UM = 200.0
TILE_UM = 6.9
SEARCH_ROWS = 10
SEARCH_SITES = 80
PADDING = 1

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_PLACE_IN"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()

rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
origin_x = rows[0].getBBox().xMin()
row_y = [row.getBBox().yMin() for row in rows]
row_sites = [row.getSiteCount() for row in rows]
if any(row.getBBox().xMin() != origin_x for row in rows):
    sys.exit("rows do not start at one x")


def row_of(y):
    index = (y - row_y[0]) // row_height
    return index if 0 <= index < len(rows) and row_y[index] == y else None


# SITES IN USE
new_cells = [inst for inst in block.getInsts() if inst.getName().startswith("eco_")]
new_names = {inst.getName() for inst in new_cells}
used = [bytearray(count) for count in row_sites]
for inst in block.getInsts():
    if inst.getName() in new_names or not inst.isPlaced():
        continue
    box = inst.getBBox()
    first = (box.xMin() - origin_x) // site_width
    last = -(-(box.xMax() - origin_x) // site_width)
    for index, y in enumerate(row_y):
        if box.yMin() < y + row_height and box.yMax() > y:
            for site in range(max(first, 0), min(last, row_sites[index])):
                used[index][site] = 1

# TRACKS IN USE
# The share of each site's area that the frozen signal wires cover on met1 and on met2, and the
# share of each tile's tracks that they use in each direction on met1 to met4.
cover = [[0.0] * count for count in row_sites]
tile = int(TILE_UM * units)
die = block.getDieArea()
tiles_x = die.xMax() // tile + 1
tiles_y = die.yMax() // tile + 1
pitch = {}
horizontal = {}
for name in ("met1", "met2", "met3", "met4"):
    layer = block.getTech().findLayer(name)
    pitch[name] = layer.getPitch()
    horizontal[name] = layer.getDirection() == "HORIZONTAL"
capacity = {True: sum(tile / pitch[name] for name in pitch if horizontal[name]),
            False: sum(tile / pitch[name] for name in pitch if not horizontal[name])}
usage = {True: [[0.0] * tiles_y for _ in range(tiles_x)], False: [[0.0] * tiles_y for _ in range(tiles_x)]}
site_area = site_width * row_height
counted = {"met1", "met2"}
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(part):
            shape = part.shape
            if shape.isVia() or shape.getTechLayer().getName() not in pitch:
                continue
            x_min, y_min, x_max, y_max = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            name = shape.getTechLayer().getName()
            along_x = horizontal[name]
            start, end = (x_min, x_max) if along_x else (y_min, y_max)
            across = (y_min + y_max) // 2 if along_x else (x_min + x_max) // 2
            for step in range(start // tile, end // tile + 1):
                length = min(end, (step + 1) * tile) - max(start, step * tile)
                if length > 0:
                    column, row = (step, across // tile) if along_x else (across // tile, step)
                    usage[along_x][column][row] += length / tile
            if name not in counted:
                continue
            first_row = max((y_min - row_y[0]) // row_height, 0)
            last_row = min((y_max - row_y[0]) // row_height, len(rows) - 1)
            for index in range(first_row, last_row + 1):
                height = min(y_max, row_y[index] + row_height) - max(y_min, row_y[index])
                if height <= 0:
                    continue
                first = max((x_min - origin_x) // site_width, 0)
                last = min((x_max - origin_x) // site_width, row_sites[index] - 1)
                for site in range(first, last + 1):
                    left = origin_x + site * site_width
                    width = min(x_max, left + site_width) - max(x_min, left)
                    if width > 0:
                        cover[index][site] += width * height / site_area

# The crowded column is the run of tile columns whose horizontal tracks the frozen wires use more
# than the limit on average over the core's height. Its horizontal tracks are full, so new cones go
# beside it, and only the nets that must reach its cells cross it.
profile = [sum(usage[True][column]) / (tiles_y * capacity[True]) for column in range(tiles_x)]
crowded = set()
for column in range(tiles_x):
    if profile[column] > CROWD_LIMIT:
        crowded.update((column, row) for row in range(tiles_y))
band = sorted({column for column, _ in crowded})
if band:
    print(f"place_change: crowded column from x = {band[0] * TILE_UM:.0f} to {(band[-1] + 1) * TILE_UM:.0f} um, "
          f"{len(band)} of {tiles_x} tile columns", flush=True)


def open_place(x, y):
    """The nearest point outside crowded tiles, searched in rings of tiles."""
    column, row = int(x) // tile, int(y) // tile
    if (column, row) not in crowded:
        return x, y
    for ring in range(1, max(tiles_x, tiles_y)):
        best = None
        for near_column in range(column - ring, column + ring + 1):
            for near_row in (row - ring, row + ring) if abs(near_column - column) < ring else range(row - ring, row + ring + 1):
                if 0 <= near_column < tiles_x and 0 <= near_row < tiles_y and (near_column, near_row) not in crowded:
                    place = ((near_column + 0.5) * tile, (near_row + 0.5) * tile)
                    distance = abs(place[0] - x) + abs(place[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, place)
        if best:
            return best[1]
    return x, y


# FIRST PLACES
# New gates joined by a new net of one driver and one load form a cone (most of one term's flag,
# or of one patch's support), and each
# cone is placed as a whole, so that its own nets never cross the crowded column. A cone goes to
# the mean place of what it connects to, in rounds, and out of crowded tiles after each round.
# Only the driver of an old net counts, since its loads spread across the core. Folding gates stay
# beside their registers.
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def internal(net):
    return net.getName().startswith("eco_") and not net.getName().startswith(("eco_nonzero_", "eco_supported_",
                                                                                "eco_fold_"))


parent = {inst.getName(): inst.getName() for inst in new_cells}


def root(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for inst in new_cells:
    if inst.getName().startswith("eco_fold_"):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not internal(net) or net.getITermCount() > 2:
            continue
        for other in net.getITerms():
            name = other.getInst().getName()
            if name in parent and not name.startswith("eco_fold_"):
                parent[root(name)] = root(inst.getName())

members = {}
for inst in new_cells:
    members.setdefault(root(inst.getName()), []).append(inst)
fixed = {}
links = {}
for cone, cells in members.items():
    points = []
    others = []
    for inst in cells:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or internal(net):
                continue
            fresh = net.getName().startswith("eco_")
            for other in net.getITerms():
                other_inst = other.getInst()
                name = other_inst.getName()
                if name in parent and root(name) == cone:
                    continue
                if name in parent:
                    others.append(root(name))
                elif fresh or other.isOutputSignal():
                    points.append(centre(other_inst))
    fixed[cone] = points
    links[cone] = others

place = {}
for cone, cells in members.items():
    xs = [centre(inst)[0] for inst in cells]
    ys = [centre(inst)[1] for inst in cells]
    place[cone] = (sum(xs) / len(xs), sum(ys) / len(ys))
for _ in range(40):
    moved_place = {}
    for cone in members:
        if cone.startswith("eco_fold_") or not (fixed[cone] or links[cone]):
            moved_place[cone] = place[cone]
            continue
        points = fixed[cone] + [place[other] for other in links[cone]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        moved_place[cone] = open_place(x, y)
    place = moved_place
place = {inst.getName(): place[root(inst.getName())] for inst in new_cells}
print(f"place_change: {len(members)} cones", flush=True)

# ROOM
# Each tile takes as many new cells as its horizontal tracks have room for, so that the cones
# beside the crowded column spread out rather than pack at its edge.
room = {}
for column in range(tiles_x):
    for row in range(tiles_y):
        used_tracks = 0.0
        for near_column in range(max(column - 1, 0), min(column + 2, tiles_x)):
            for near_row in range(max(row - 1, 0), min(row + 2, tiles_y)):
                used_tracks += usage[True][near_column][near_row]
        share = used_tracks / (9 * capacity[True])
        room[(column, row)] = int(CELLS_PER_SHARE * max(CROWD_LIMIT - share, 0.0))
taken = {}

# PLACES
# Folding gates go first, since each belongs beside its register, then the rest from the most pins.
order = sorted(new_cells, key=lambda inst: (not inst.getName().startswith("eco_fold_"), -len(inst.getITerms())))
places = []
moved = 0
total_distance = 0.0
worst_distance = 0.0
total_cover = 0.0
for inst in order:
    width = -(-inst.getMaster().getWidth() // site_width)
    want_x, want_y = place[inst.getName()]
    want_row = min(max(int((want_y - row_y[0]) // row_height), 0), len(rows) - 1)
    want_site = int((want_x - origin_x) // site_width) - width // 2
    folding = inst.getName().startswith("eco_fold_")
    best = None
    reach = 1
    while best is None and reach <= 4:
        for row_step in range(-SEARCH_ROWS * reach, SEARCH_ROWS * reach + 1):
            index = want_row + row_step
            if not 0 <= index < len(rows):
                continue
            sites = row_sites[index]
            for site in range(max(want_site - SEARCH_SITES * reach, PADDING),
                              min(want_site + SEARCH_SITES * reach, sites - width - PADDING)):
                span = used[index][site - PADDING:site + width + PADDING]
                if any(span):
                    continue
                x = origin_x + (site + width / 2) * site_width
                y = row_y[index] + row_height / 2
                distance = (abs(x - want_x) + abs(y - want_y)) / units
                share = sum(cover[index][site:site + width]) / width
                cost = distance + COVER_WEIGHT_UM * share
                key = (int(x) // tile, int(y) // tile)
                if not folding and key in crowded:
                    cost += CROWDED_COST_UM
                if not folding and reach < 4 and taken.get(key, 0) >= room[key]:
                    continue
                if best is None or cost < best[0]:
                    best = (cost, index, site, distance, share)
        reach *= 2
    if best is None:
        sys.exit(f"no free place near {inst.getName()}")
    _, index, site, distance, share = best
    key = (int(origin_x + (site + width / 2) * site_width) // tile, int(row_y[index] + row_height / 2) // tile)
    taken[key] = taken.get(key, 0) + 1
    for position in range(site, site + width):
        used[index][position] = 1
    places.append(f"{inst.getName()} {origin_x + site * site_width} {row_y[index]} {rows[index].getOrient()}")
    moved += 1
    total_distance += distance
    worst_distance = max(worst_distance, distance)
    total_cover += share

print(f"place_change: {moved} cells, mean distance from the first place {total_distance / max(moved, 1):.1f} um, "
      f"largest {worst_distance:.1f} um, mean met1 and met2 cover {total_cover / max(moved, 1):.2f}")
with open(os.environ["ECO_PLACE_OUT"], "w") as stream:
    stream.write("\n".join(places) + "\n")

#!/usr/bin/env python3
import argparse
import pathlib
import sys

NSIDE = 4
FACES = 12
SECTORS = 4
PIXELS = NSIDE * NSIDE
PATCHES = 3 * PIXELS
RING_PATCHES = 15
SLOTS = 8
TERM_W = 7
NO_TERM = 127
GRID = NSIDE + 2
BOX = (-1, 0, 1)
NEXT_BASE = PATCHES
PREVIOUS_BASE = PATCHES + RING_PATCHES
POLAR_BASE = PATCHES + 2 * RING_PATCHES
NORTH_POLE = 15
SOUTH_POLE = 32

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "rtl" / "trg_neighbor_pkg.sv"

# Steps out of a base face, keyed by (row, x region, y region). A region is -1
# below 0, +1 at NSIDE or above. The value is (target row, face offset within
# the row, flip x, flip y, swap x and y), or None where only three faces meet.
# x grows towards the north-east edge and y towards the north-west edge.
NORTH, EQUATOR, SOUTH = 0, 1, 2
CROSSINGS = {
    (NORTH, -1, -1): (SOUTH, 0, False, False, False),
    (NORTH, 0, -1): (EQUATOR, 1, False, False, False),
    (NORTH, 1, -1): None,
    (NORTH, -1, 0): (EQUATOR, 0, False, False, False),
    (NORTH, 1, 0): (NORTH, 1, True, False, True),
    (NORTH, -1, 1): None,
    (NORTH, 0, 1): (NORTH, 3, False, True, True),
    (NORTH, 1, 1): (NORTH, 2, True, True, False),
    (EQUATOR, -1, -1): None,
    (EQUATOR, 0, -1): (SOUTH, 0, False, False, False),
    (EQUATOR, 1, -1): (EQUATOR, 1, False, False, False),
    (EQUATOR, -1, 0): (SOUTH, 3, False, False, False),
    (EQUATOR, 1, 0): (NORTH, 0, False, False, False),
    (EQUATOR, -1, 1): (EQUATOR, 3, False, False, False),
    (EQUATOR, 0, 1): (NORTH, 3, False, False, False),
    (EQUATOR, 1, 1): None,
    (SOUTH, -1, -1): (SOUTH, 2, True, True, False),
    (SOUTH, 0, -1): (SOUTH, 1, False, True, True),
    (SOUTH, 1, -1): None,
    (SOUTH, -1, 0): (SOUTH, 3, True, False, True),
    (SOUTH, 1, 0): (EQUATOR, 1, False, False, False),
    (SOUTH, -1, 1): None,
    (SOUTH, 0, 1): (EQUATOR, 0, False, False, False),
    (SOUTH, 1, 1): (NORTH, 0, False, False, False),
}


def fail(message):
    sys.exit(f"gen_neighbor_table: {message}")


# NESTED PIXEL CODING

def pixel_to_xy(pixel):
    x = 0
    y = 0
    for bit in range(2):
        x |= ((pixel >> (2 * bit)) & 1) << bit
        y |= ((pixel >> (2 * bit + 1)) & 1) << bit
    return x, y


def xy_to_pixel(x, y):
    pixel = 0
    for bit in range(2):
        pixel |= ((x >> bit) & 1) << (2 * bit)
        pixel |= ((y >> bit) & 1) << (2 * bit + 1)
    return pixel


def region(value):
    if value < 0:
        return -1
    if value >= NSIDE:
        return 1
    return 0


# GLOBAL NEIGHBORS

def step(face, x, y):
    if region(x) == 0 and region(y) == 0:
        return face * PIXELS + xy_to_pixel(x, y)

    row, column = divmod(face, 4)
    crossing = CROSSINGS[(row, region(x), region(y))]
    if crossing is None:
        return None
    target_row, offset, flip_x, flip_y, swap = crossing
    x %= NSIDE
    y %= NSIDE
    if flip_x:
        x = NSIDE - 1 - x
    if flip_y:
        y = NSIDE - 1 - y
    if swap:
        x, y = y, x
    target = 4 * target_row + (column + offset) % 4
    return target * PIXELS + xy_to_pixel(x, y)


def neighbors(patch):
    face, pixel = divmod(patch, PIXELS)
    x, y = pixel_to_xy(pixel)
    found = [step(face, x + dx, y + dy) for dx in BOX for dy in BOX if (dx, dy) != (0, 0)]
    return [other for other in found if other is not None]


def check_global(table):
    for patch, found in table.items():
        if len(set(found)) != len(found) or patch in found:
            fail(f"patch {patch} has a repeated neighbor or itself: {found}")
        for other in found:
            if patch not in table[other]:
                fail(f"patch {other} is a neighbor of {patch} but not the reverse")

    eight = sum(1 for found in table.values() if len(found) == 8)
    seven = sum(1 for found in table.values() if len(found) == 7)
    if (eight, seven) != (168, 24) or eight + seven != FACES * PIXELS:
        fail(f"{eight} patches with eight neighbors and {seven} with seven, expected 168 and 24")


# SECTOR VIEW

def sector_of(patch):
    return (patch // PIXELS) % 4


def local_of(patch):
    face, pixel = divmod(patch, PIXELS)
    return (face // 4) * PIXELS + pixel


def global_of(sector, local):
    slot, pixel = divmod(local, PIXELS)
    return (4 * slot + sector) * PIXELS + pixel


def touching(table, sector, other):
    return [local for local in range(PATCHES)
            if any(sector_of(n) == sector for n in table[global_of(other, local)])]


def sector_view(table, sector):
    next_sector = (sector + 1) % SECTORS
    previous_sector = (sector - 1) % SECTORS
    opposite_sector = (sector + 2) % SECTORS

    from_next = touching(table, sector, next_sector)
    from_previous = touching(table, sector, previous_sector)
    from_opposite = touching(table, sector, opposite_sector)
    if len(from_next) != RING_PATCHES or len(from_previous) != RING_PATCHES:
        fail(f"sector {sector} touches {len(from_next)} next and {len(from_previous)} previous patches")
    if from_opposite != [NORTH_POLE, SOUTH_POLE]:
        fail(f"sector {sector} touches opposite patches {from_opposite}")

    terms = {}
    for local in range(PATCHES):
        terms[(sector, local)] = local
    for index, local in enumerate(from_next):
        terms[(next_sector, local)] = NEXT_BASE + index
    for index, local in enumerate(from_previous):
        terms[(previous_sector, local)] = PREVIOUS_BASE + index
    for index, local in enumerate(from_opposite):
        terms[(opposite_sector, local)] = POLAR_BASE + index

    neighbor_terms = []
    for local in range(PATCHES):
        found = table[global_of(sector, local)]
        neighbor_terms.append(sorted(terms[(sector_of(n), local_of(n))] for n in found))

    # face slot, then x and y from -1 to NSIDE
    grid = []
    for slot in range(3):
        for x in range(-1, NSIDE + 1):
            for y in range(-1, NSIDE + 1):
                other = step(4 * slot + sector, x, y)
                grid.append(NO_TERM if other is None else terms[(sector_of(other), local_of(other))])

    # own patches as the neighbors see them
    to_next = touching(table, next_sector, sector)
    to_previous = touching(table, previous_sector, sector)
    return neighbor_terms, to_next, to_previous, grid


def grid_term(grid, slot, x, y):
    return grid[(slot * GRID + x + 1) * GRID + y + 1]


def build():
    table = {patch: neighbors(patch) for patch in range(FACES * PIXELS)}
    check_global(table)

    views = [sector_view(table, sector) for sector in range(SECTORS)]
    for sector in range(1, SECTORS):
        if views[sector] != views[0]:
            fail(f"sector {sector} has a different local table from sector 0")

    neighbor_terms, to_next, to_previous, grid = views[0]
    for local in range(PATCHES):
        for term in neighbor_terms[local]:
            if term < PATCHES and local not in neighbor_terms[term]:
                fail(f"local table is not symmetric at patches {local} and {term}")
    if len(to_next) != RING_PATCHES or len(to_previous) != RING_PATCHES:
        fail("ring lists do not hold 15 patches each")

    # the 3 x 3 box around a patch on its face grid must be its neighborhood
    for local in range(PATCHES):
        slot, pixel = divmod(local, PIXELS)
        x, y = pixel_to_xy(pixel)
        if grid_term(grid, slot, x, y) != local:
            fail(f"face grid misplaces patch {local}")
        box = [grid_term(grid, slot, x + dx, y + dy) for dx in BOX for dy in BOX if (dx, dy) != (0, 0)]
        if sorted(term for term in box if term != NO_TERM) != neighbor_terms[local]:
            fail(f"face grid box of patch {local} differs from its neighbor list")
    return neighbor_terms, to_next, to_previous, grid


# PACKAGE TEXT

def render(neighbor_terms, to_next, to_previous, grid):
    def items(values, width):
        return ", ".join(f"{width}'d{value}" for value in reversed(values))

    term_lines = []
    for local in reversed(range(PATCHES)):
        terms = neighbor_terms[local] + [NO_TERM] * (SLOTS - len(neighbor_terms[local]))
        term_lines.append(f"    {items(terms, TERM_W)}{',' if local else ' '}  // patch {local}")

    counts = [len(terms) for terms in neighbor_terms]
    count_lines = []
    for start in reversed(range(0, PATCHES, PIXELS)):
        chunk = counts[start:start + PIXELS]
        count_lines.append(f"    {items(chunk, 4)}{',' if start else ' '}  // patches {start + PIXELS - 1} to {start}")

    grid_lines = []
    for slot in reversed(range(3)):
        for x in reversed(range(-1, NSIDE + 1)):
            column = [grid_term(grid, slot, x, y) for y in range(-1, NSIDE + 1)]
            last = slot == 0 and x == -1
            grid_lines.append(f"    {items(column, TERM_W)}{' ' if last else ','}  // face {slot}, x {x}")

    return f"""// Generated by scripts/gen_neighbor_table.py; do not edit.
// HEALPix Nside 4 nested neighbors of one sector, as indices into its 80 window terms.
package trg_neighbor_pkg;

  localparam int SLOTS = {SLOTS};
  localparam int TERM_W = {TERM_W};
  localparam int NO_TERM = {NO_TERM};   // empty slot, or a grid corner where three faces meet
  localparam int SIDE = {NSIDE};
  localparam int GRID = {GRID};

  // NEIGHBOR TERMS, ascending within a patch
  localparam logic [trg_pkg::PATCHES*SLOTS*TERM_W-1:0] NEIGHBOR_TERMS = {{
{chr(10).join(term_lines)}
  }};

  // NEIGHBOR COUNTS
  localparam logic [trg_pkg::PATCHES*4-1:0] NEIGHBOR_COUNTS = {{
{chr(10).join(count_lines)}
  }};

  // FACE GRIDS
  // Terms of each face and its one-cell border, x and y from -1 to SIDE, highest face,
  // x and y first. The 3 x 3 box around a patch holds exactly its neighborhood.
  localparam logic [3*GRID*GRID*TERM_W-1:0] FACE_GRIDS = {{
{chr(10).join(grid_lines)}
  }};

  // RING LISTS, own local indices in bus order
  localparam logic [trg_pkg::RING_PATCHES*6-1:0] NEXT_PATCHES = {{
    {items(to_next, 6)}
  }};
  localparam logic [trg_pkg::RING_PATCHES*6-1:0] PREVIOUS_PATCHES = {{
    {items(to_previous, 6)}
  }};

  function automatic int neighbor_term(input int patch, input int slot);
    return int'(NEIGHBOR_TERMS[(patch * SLOTS + slot) * TERM_W +: TERM_W]);
  endfunction

  function automatic int neighbor_count(input int patch);
    return int'(NEIGHBOR_COUNTS[patch * 4 +: 4]);
  endfunction

  function automatic int grid_term(input int face, input int x, input int y);
    return int'(FACE_GRIDS[((face * GRID + x + 1) * GRID + y + 1) * TERM_W +: TERM_W]);
  endfunction

  function automatic int next_patch(input int index);
    return int'(NEXT_PATCHES[index * 6 +: 6]);
  endfunction

  function automatic int previous_patch(input int index);
    return int'(PREVIOUS_PATCHES[index * 6 +: 6]);
  endfunction

endpackage
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--check", type=pathlib.Path, metavar="FILE")
    arguments = parser.parse_args()

    text = render(*build())

    if arguments.check:
        if not arguments.check.is_file() or arguments.check.read_text() != text:
            fail(f"{arguments.check} differs from the generated table")
        return
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()

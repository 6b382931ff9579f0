#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import sys

import healpix

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "trg_pkg.sv"

SECTORS = 4
LINKS = 4
LANES = 8
CHANNEL_BITS = 10
LOCAL_PATCHES = 48
UNMAPPED_SLOT = 3
LATENCY = 17
HISTORY_DEPTH = 1024
IDLE_WORD = 0x4000_0000
NORTH_POLE = 15
SOUTH_POLE = 32


def read_window_depth(path=PACKAGE):
    match = re.search(r"\bWINDOW_DEPTH\s*=\s*(\d+)", path.read_text())
    if not match:
        raise ValueError(f"no WINDOW_DEPTH in {path}")
    return int(match.group(1))


WINDOW_DEPTH = read_window_depth()


# FACE VECTORS
# Unit vectors of the face centers, scaled by 256 and rounded. The north and south rows
# must read as length 256, not as 135 times a unit circle vector.

FACE_VECTORS = (
    (135, 135, 171), (-135, 135, 171), (-135, -135, 171), (135, -135, 171),
    (256, 0, 0), (0, 256, 0), (-256, 0, 0), (0, -256, 0),
    (135, 135, -171), (-135, 135, -171), (-135, -135, -171), (135, -135, -171),
)


def check_face_vectors():
    for face, vector in enumerate(FACE_VECTORS):
        z, phi = healpix.face_center_z_phi(face)
        radius = math.sqrt(1 - z * z)
        exact = (256 * radius * math.cos(phi), 256 * radius * math.sin(phi), 256 * z)
        for component, value in zip(vector, exact):
            if abs(component - value) > 1:
                raise AssertionError(
                    f"face {face}: vector {vector} is not within 1 of {exact}")


check_face_vectors()


# PATCH CODES

def patch_code(sector, face_slot, pixel):
    return (sector << 6) | (face_slot << 4) | pixel


def code_fields(code):
    return (code >> 6) & 3, (code >> 4) & 3, code & 15


def code_to_index(code):
    sector, face_slot, pixel = code_fields(code)
    if face_slot == UNMAPPED_SLOT:
        raise ValueError(f"code {code:#04x} is unmapped")
    return (face_slot * 4 + sector) * healpix.FACE_PIXELS + pixel


def index_to_code(index):
    face, pixel = divmod(index, healpix.FACE_PIXELS)
    face_slot, sector = divmod(face, 4)
    return patch_code(sector, face_slot, pixel)


def index_sector(index):
    return (index // healpix.FACE_PIXELS) % 4


def index_local(index):
    face, pixel = divmod(index, healpix.FACE_PIXELS)
    return (face // 4) * healpix.FACE_PIXELS + pixel


def local_to_index(sector, local):
    face_slot, pixel = divmod(local, healpix.FACE_PIXELS)
    return (face_slot * 4 + sector) * healpix.FACE_PIXELS + pixel


# TERM SPACE OF A PARTITION

def boundary_locals(sector, other):
    """Local indices of the patches of sector that touch sector other, ascending."""
    found = set()
    for local in range(LOCAL_PATCHES):
        index = local_to_index(sector, local)
        if any(index_sector(neighbor) == other for neighbor in healpix.neighbors(index)):
            found.add(local)
    return sorted(found)


def term_of(sector, index):
    other = index_sector(index)
    local = index_local(index)
    if other == sector:
        return local
    if other == (sector + 1) % SECTORS:
        return 48 + boundary_locals(other, sector).index(local)
    if other == (sector - 1) % SECTORS:
        return 63 + boundary_locals(other, sector).index(local)
    if local == NORTH_POLE:
        return 78
    if local == SOUTH_POLE:
        return 79
    raise ValueError(f"patch {index} of the opposite sector is not a polar patch")


def neighbor_terms(sector):
    """For each own local patch, the sorted terms of its neighbors."""
    table = []
    for local in range(LOCAL_PATCHES):
        index = local_to_index(sector, local)
        table.append(sorted(term_of(sector, neighbor) for neighbor in healpix.neighbors(index)))
    return table


# CONFIGURATION

class Config:
    def __init__(self, hot_threshold=10, ratio=128, cluster_min=1, hit_min=8):
        self.hot_threshold = hot_threshold
        self.ratio = ratio
        self.cluster_min = cluster_min
        self.hit_min = hit_min

    def __repr__(self):
        return (f"Config(hot_threshold={self.hot_threshold}, ratio={self.ratio}, "
                f"cluster_min={self.cluster_min}, hit_min={self.hit_min})")


# DECISION

class Decision:
    def __init__(self, window, config):
        self.window = list(window)
        neighbor_table = healpix.NEIGHBORS
        self.sums = [window[index] + sum(window[other] for other in neighbor_table[index])
                     for index in range(healpix.PIXELS)]
        self.hot = [total > config.hot_threshold for total in self.sums]
        self.seed = [self.hot[index] and all(window[other] <= window[index]
                                             for other in neighbor_table[index])
                     for index in range(healpix.PIXELS)]

        # sector reports
        self.report_seeds = [0] * SECTORS
        self.report_hot = [0] * SECTORS
        self.face_totals = [0] * healpix.FACES
        for index in range(healpix.PIXELS):
            sector = index_sector(index)
            self.report_seeds[sector] += self.seed[index]
            self.report_hot[sector] += self.hot[index]
            self.face_totals[index // healpix.FACE_PIXELS] += window[index]

        # totals and dipole
        self.cluster_total = sum(self.report_seeds)
        self.hot_total = sum(self.report_hot)
        self.hit_total = sum(self.face_totals)
        self.largest_face = max(self.face_totals)
        self.dipole = [sum(total * vector[axis]
                           for total, vector in zip(self.face_totals, FACE_VECTORS))
                       for axis in range(3)]
        self.dipole_square = sum(component * component for component in self.dipole)
        self.radius_square = (config.ratio * self.hit_total) ** 2
        self.spherical = self.dipole_square <= self.radius_square
        self.accept = (self.cluster_total >= config.cluster_min
                       and self.hit_total >= config.hit_min
                       and not self.spherical)

    def report_face(self, sector):
        north, equatorial, south = (self.face_totals[slot * 4 + sector] for slot in range(3))
        return (south << 14) | (equatorial << 7) | north

    def seeds(self):
        return [index_to_code(index) for index in range(healpix.PIXELS) if self.seed[index]]

    @property
    def word(self):
        return make_word(self.accept, self.spherical, self.hit_total,
                         self.cluster_total, self.hot_total, self.largest_face)


def make_word(accept, spherical, hit_total, cluster_total, hot_total, largest_face):
    return ((int(accept) << 31) | (int(spherical) << 30) | (hit_total << 23)
            | (cluster_total << 15) | (hot_total << 7) | largest_face)


def word_fields(word):
    return {
        "accept": word >> 31,
        "spherical": (word >> 30) & 1,
        "hit_total": (word >> 23) & 0x7F,
        "cluster_total": (word >> 15) & 0xFF,
        "hot_total": (word >> 7) & 0xFF,
        "largest_face": word & 0x7F,
    }


def format_word(word):
    fields = word_fields(word)
    return (f"{word:08x} accept={fields['accept']} spherical={fields['spherical']} "
            f"T={fields['hit_total']} C={fields['cluster_total']} "
            f"H={fields['hot_total']} M={fields['largest_face']}")


# HISTORY

class History:
    def __init__(self):
        self.memory = [None] * HISTORY_DEPTH
        self.reset()

    def reset(self):
        # The SRAM contents survive a reset.
        self.pointer = 0
        self.fill = 0
        self.frozen = False
        self.frozen_pointer = 0
        self.frozen_fill = 0

    def clock(self, word, rearm=False):
        write = not self.frozen
        if write:
            written = self.pointer
            self.memory[written] = word
            self.pointer = (written + 1) % HISTORY_DEPTH

        # A re-arm at the same edge as a write wins: that word is not counted in the fill
        # and, if accepted, does not freeze the history.
        if rearm:
            self.frozen = False
            self.fill = 0
            return
        if write:
            self.fill = min(self.fill + 1, HISTORY_DEPTH)
            if word >> 31:
                self.frozen = True
                self.frozen_pointer = written
                self.frozen_fill = self.fill

    def valid_words(self):
        """Frozen words, newest first."""
        return [self.memory[(self.frozen_pointer - age) % HISTORY_DEPTH]
                for age in range(self.frozen_fill)]


# CYCLE MODEL

class TriggerCore:
    def __init__(self, config=None, window_depth=WINDOW_DEPTH):
        self.config = config or Config()
        self.window_depth = window_depth
        self.map = {}
        self.history = History()
        self.reset()

    def reset(self):
        # Words in the first LATENCY clocks after a reset are not specified; the model
        # drains idle words there.
        self.run = False
        self.counts = collections.deque(maxlen=self.window_depth)
        self.window = [0] * healpix.PIXELS
        self.pending = collections.deque([IDLE_WORD] * LATENCY)
        self.trig_word = 0
        self.last_decision = None
        self.history.reset()

    def write_map(self, link, channel, code):
        self.map[(link, channel)] = code

    def lookup(self, lane, channel):
        key = (lane // 2, channel)
        if key not in self.map:
            raise KeyError(f"lane {lane} hits channel {channel}, which is not in the map")
        return self.map[key]

    def clock_counts(self, hit_valid, channels):
        counts = collections.Counter()
        for lane in range(LANES):
            if not (hit_valid >> lane) & 1 or not self.run:
                continue
            code = self.lookup(lane, channels[lane])
            if code_fields(code)[1] == UNMAPPED_SLOT:
                continue
            counts[code_to_index(code)] += 1
        return counts

    def step(self, hit_valid=0, channels=(0,) * LANES, rearm=False):
        """One trig_clk edge: capture a row of hits, return trig_word after the edge."""
        counts = self.clock_counts(hit_valid, channels)
        if len(self.counts) == self.window_depth:
            for index, count in self.counts[0].items():
                self.window[index] -= count
        self.counts.append(counts)
        for index, count in counts.items():
            self.window[index] += count

        if any(self.window):
            self.last_decision = Decision(self.window, self.config)
            word = self.last_decision.word
        else:
            self.last_decision = None
            word = IDLE_WORD
        self.pending.append(word)
        self.trig_word = self.pending.popleft()
        self.history.clock(self.trig_word, rearm)
        return self.trig_word


# CASE FILES

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def split_row(row):
    channels = [(row >> (CHANNEL_BITS * lane)) & 0x3FF for lane in range(LANES)]
    return row >> (CHANNEL_BITS * LANES), channels


def join_row(hit_valid, channels):
    row = hit_valid << (CHANNEL_BITS * LANES)
    for lane, channel in enumerate(channels):
        row |= channel << (CHANNEL_BITS * lane)
    return row


def case_words(config, entries, rows, drain=24, window_depth=WINDOW_DEPTH):
    """Expected trig_word for every stimulus row and the drain rows after them."""
    core = TriggerCore(config, window_depth)
    for link, channel, code in entries:
        core.write_map(link, channel, code)
    core.run = True
    for _ in range(2 * LATENCY):
        core.step()
    words = []
    stimulus = list(rows) + [(0, (0,) * LANES)] * (drain + LATENCY)
    for number, (hit_valid, channels) in enumerate(stimulus):
        word = core.step(hit_valid, channels)
        if number >= LATENCY:
            words.append(word)
    return words


def read_case(stem):
    settings = read_hex(f"{stem}.cfg.hex")
    entry_count = settings[0]
    config = Config(settings[1], settings[2], settings[3], settings[4])
    entries = [((value >> 18) & 3, (value >> 8) & 0x3FF, value & 0xFF)
               for value in settings[8:8 + entry_count]]
    rows = [split_row(row) for row in read_hex(f"{stem}.hits.hex")]
    if len(rows) != settings[5]:
        raise ValueError(f"{stem}: {len(rows)} stimulus rows, configuration says {settings[5]}")
    return config, entries, rows, settings[6] - settings[5]


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(
        description="Expected trigger words of a test case (tests/cases/NAME, without suffix).")
    parser.add_argument("case", help="case stem, for example tests/cases/clusters")
    parser.add_argument("--compare", metavar="WORDS",
                        help="hex file of observed words, one per row, to check against the model")
    parser.add_argument("--trace", action="store_true",
                        help="print the decoded fields of every word")
    arguments = parser.parse_args()

    config, entries, rows, drain = read_case(arguments.case)
    words = case_words(config, entries, rows, drain)

    if arguments.compare:
        observed = read_hex(arguments.compare)
        mismatches = [row for row, word in enumerate(words)
                      if row >= len(observed) or observed[row] != word]
        for row in mismatches[:10]:
            seen = format_word(observed[row]) if row < len(observed) else "missing"
            print(f"row {row}: expected {format_word(words[row])}, observed {seen}")
        print(f"{len(words) - len(mismatches)} rows match, {len(mismatches)} differ")
        return 1 if mismatches else 0

    for row, word in enumerate(words):
        print(f"{row:5d} {format_word(word)}" if arguments.trace else f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

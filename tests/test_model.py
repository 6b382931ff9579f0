import math
import pathlib
import re
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import healpix  # noqa: E402
import trg_model as model  # noqa: E402

NEIGHBOR_PACKAGE = REPOSITORY / "rtl" / "trg_neighbor_pkg.sv"


def face_patch(face, pixel):
    return face * healpix.FACE_PIXELS + pixel


def window_of(counts):
    window = [0] * healpix.PIXELS
    for index, count in counts.items():
        window[index] = count
    return window


# FACE VECTORS

def test_face_vectors_within_one_of_face_centers():
    model.check_face_vectors()
    for face, vector in enumerate(model.FACE_VECTORS):
        center = healpix.face_center(face)
        assert math.isclose(math.hypot(*center), 1.0, abs_tol=1e-12)
        for component, exact in zip(vector, center):
            assert abs(component - 256 * exact) <= 1, (face, vector, center)


def test_face_vector_rows():
    signs = ((1, 1), (-1, 1), (-1, -1), (1, -1))
    for sector, (sign_x, sign_y) in enumerate(signs):
        assert model.FACE_VECTORS[sector] == (135 * sign_x, 135 * sign_y, 171)
        assert model.FACE_VECTORS[8 + sector] == (135 * sign_x, 135 * sign_y, -171)
    assert model.FACE_VECTORS[4:8] == ((256, 0, 0), (0, 256, 0), (-256, 0, 0), (0, -256, 0))


def test_face_centers():
    for face in range(healpix.FACES):
        z, phi = healpix.face_center_z_phi(face)
        assert z == pytest.approx((2 / 3, 0, -2 / 3)[face // 4])
        if face // 4 == 1:
            assert phi == pytest.approx((face % 4) * math.pi / 2)
        else:
            assert phi == pytest.approx((2 * (face % 4) + 1) * math.pi / 4)


# NEIGHBOR RELATION

def test_vertex_count():
    # Euler: 192 faces and 384 edges need 194 vertices.
    assert len(healpix.VERTICES) == 194


def test_neighbors_symmetric():
    for index in range(healpix.PIXELS):
        assert index not in healpix.neighbors(index)
        for other in healpix.neighbors(index):
            assert index in healpix.neighbors(other)


def test_neighbor_counts():
    sizes = [len(healpix.neighbors(index)) for index in range(healpix.PIXELS)]
    assert sizes.count(8) == 168
    assert sizes.count(7) == 24


def test_seven_neighbors_at_three_face_corners():
    for index in range(healpix.PIXELS):
        corners = healpix.pixel_corners(index)
        three_face = any(abs(abs(z) - 2 / 3) < 1e-9 and abs(x * y) < 1e-9 for x, y, z in corners)
        assert (len(healpix.neighbors(index)) == 7) == three_face, index


def test_rotation_by_one_sector():
    for index in range(healpix.PIXELS):
        sector = model.index_sector(index)
        local = model.index_local(index)
        rotated = model.local_to_index((sector + 1) % 4, local)
        expected = {model.local_to_index((model.index_sector(other) + 1) % 4, model.index_local(other))
                    for other in healpix.neighbors(index)}
        assert set(healpix.neighbors(rotated)) == expected


def test_local_table_identical_for_all_sectors():
    tables = [model.neighbor_terms(sector) for sector in range(model.SECTORS)]
    for table in tables[1:]:
        assert table == tables[0]


def test_boundary_sets():
    for sector in range(model.SECTORS):
        following = model.boundary_locals(sector, (sector + 1) % 4)
        previous = model.boundary_locals(sector, (sector - 1) % 4)
        opposite = model.boundary_locals(sector, (sector + 2) % 4)
        assert len(following) == 15
        assert len(previous) == 15
        assert opposite == [model.NORTH_POLE, model.SOUTH_POLE]


def test_polar_patches_meet_at_the_poles():
    for pole in (model.NORTH_POLE, model.SOUTH_POLE):
        patches = [model.local_to_index(sector, pole) for sector in range(4)]
        for first in patches:
            for second in patches:
                if first != second:
                    assert second in healpix.neighbors(first)


# GENERATED NEIGHBOR PACKAGE

def package_vector(text, name):
    match = re.search(name + r"\s*=\s*\{(.*?)\};", text, re.S)
    assert match, f"{name} not found in {NEIGHBOR_PACKAGE.name}"
    body = re.sub(r"//[^\n]*", "", match.group(1))
    value = 0
    width = 0
    for size, base, digits in re.findall(r"(\d+)\s*'\s*([dhb])\s*([0-9a-fA-F_]+)", body):
        size = int(size)
        number = int(digits.replace("_", ""), {"d": 10, "h": 16, "b": 2}[base])
        assert number < (1 << size)
        value = (value << size) | number
        width += size
    return value, width


def package_constant(text, name):
    match = re.search(r"\b" + name + r"\s*=\s*(\d+)\s*;", text)
    assert match, f"{name} not found in {NEIGHBOR_PACKAGE.name}"
    return int(match.group(1))


def field(value, index, size):
    return (value >> (index * size)) & ((1 << size) - 1)


def test_neighbor_package_matches_model():
    assert NEIGHBOR_PACKAGE.exists(), "rtl/trg_neighbor_pkg.sv is missing"
    text = NEIGHBOR_PACKAGE.read_text()
    slots = package_constant(text, "SLOTS")
    term_width = package_constant(text, "TERM_W")
    empty = package_constant(text, "NO_TERM")
    terms, terms_width = package_vector(text, "NEIGHBOR_TERMS")
    counts, counts_width = package_vector(text, "NEIGHBOR_COUNTS")
    assert terms_width == model.LOCAL_PATCHES * slots * term_width
    assert counts_width == model.LOCAL_PATCHES * 4

    expected = model.neighbor_terms(0)
    differences = []
    for patch in range(model.LOCAL_PATCHES):
        listed = [field(terms, patch * slots + slot, term_width) for slot in range(slots)]
        count = field(counts, patch, 4)
        assert count == len(expected[patch]), f"patch {patch}: count {count}"
        assert listed[:count] == sorted(listed[:count]), f"patch {patch}: slots not ascending"
        assert all(term == empty for term in listed[count:]), f"patch {patch}: unused slot set"
        for term in range(80):
            if (term in listed[:count]) != (term in expected[patch]):
                differences.append((patch, term))
    assert not differences, f"(patch, term) pairs that differ: {differences}"


def test_neighbor_package_ring_lists():
    assert NEIGHBOR_PACKAGE.exists(), "rtl/trg_neighbor_pkg.sv is missing"
    text = NEIGHBOR_PACKAGE.read_text()
    for name, other in (("NEXT_PATCHES", 1), ("PREVIOUS_PATCHES", 3)):
        value, width = package_vector(text, name)
        assert width == 15 * 6
        listed = [field(value, slot, 6) for slot in range(15)]
        assert listed == model.boundary_locals(0, other), name


# SECOND REVIEW TIES

def test_review_pixels_touch_as_assumed():
    for face in range(healpix.FACES):
        first, middle, last = (face_patch(face, pixel) for pixel in (0, 1, 4))
        assert first in healpix.neighbors(middle)
        assert last in healpix.neighbors(middle)
        assert last not in healpix.neighbors(first)


def test_review_tie_4_4_3():
    config = model.Config(hot_threshold=10)
    decision = model.Decision(window_of({0: 4, 1: 4, 4: 3}), config)
    assert decision.sums[0] == 8
    assert decision.sums[1] == 11
    assert decision.sums[4] == 7
    assert decision.seeds() == [model.patch_code(0, 0, 1)]

    # Pixel 3 and pixel 11 of the next equatorial face touch all three patches.
    hot = {model.index_to_code(index) for index in range(healpix.PIXELS) if decision.hot[index]}
    assert hot == {model.patch_code(0, 0, 1), model.patch_code(0, 0, 3), model.patch_code(1, 1, 11)}
    assert decision.word == model.make_word(True, False, 11, 1, 3, 11)


def test_review_tie_6_6_1():
    config = model.Config(hot_threshold=10)
    decision = model.Decision(window_of({0: 6, 1: 6, 4: 1}), config)
    assert decision.seeds() == [model.patch_code(0, 0, 0), model.patch_code(0, 0, 1)]
    hot = {model.index_to_code(index) for index in range(healpix.PIXELS) if decision.hot[index]}
    assert hot == {model.patch_code(0, 0, pixel) for pixel in (0, 1, 2, 3)} | {
        model.patch_code(1, 1, 10), model.patch_code(1, 1, 11)}
    assert decision.cluster_total == 2


# SINGLE-FACE EVENTS

@pytest.mark.parametrize("ratio", (230, 240))
@pytest.mark.parametrize("face", range(12))
def test_single_face_event_never_spherical(face, ratio):
    counts = {face_patch(face, pixel): count
              for pixel, count in {3: 4, 1: 2, 2: 2, 6: 2, 9: 2}.items()}
    decision = model.Decision(window_of(counts), model.Config(ratio=ratio))
    assert decision.hit_total == 12
    assert decision.dipole == [12 * component for component in model.FACE_VECTORS[face]]
    assert not decision.spherical
    assert decision.seeds() == [model.index_to_code(face_patch(face, 3))]
    assert decision.accept


# POLAR TIES

@pytest.mark.parametrize("pole", (model.NORTH_POLE, model.SOUTH_POLE))
def test_four_pole_tie(pole):
    counts = {model.local_to_index(sector, pole): 2 for sector in range(4)}
    decision = model.Decision(window_of(counts), model.Config(hot_threshold=5))
    assert decision.seeds() == [model.index_to_code(index) for index in sorted(counts)]
    assert decision.report_seeds == [1, 1, 1, 1]
    assert decision.report_hot == [1, 1, 1, 1]
    z = 171 if pole == model.NORTH_POLE else -171
    assert decision.dipole == [0, 0, 8 * z]
    assert decision.word == model.make_word(True, False, 8, 4, 4, 2)


def test_tie_across_ring_boundary():
    first = model.local_to_index(2, 0)
    second = model.local_to_index(3, 26)
    assert second in healpix.neighbors(first)
    decision = model.Decision(window_of({first: 3, second: 3}), model.Config(hot_threshold=5))
    assert decision.report_seeds == [0, 0, 1, 1]
    assert decision.cluster_total == 2


# REPORTS AND WORD

def test_report_face_fields():
    counts = {model.local_to_index(1, 3): 5, model.local_to_index(1, 20): 6, model.local_to_index(1, 40): 7}
    decision = model.Decision(window_of(counts), model.Config())
    assert decision.report_face(1) == (7 << 14) | (6 << 7) | 5
    assert decision.report_face(0) == 0
    assert decision.largest_face == 7


def test_idle_word():
    decision = model.Decision([0] * healpix.PIXELS, model.Config())
    assert decision.word == model.IDLE_WORD == 0x4000_0000


# CYCLE MODEL

def single_hit_core(config=None):
    core = model.TriggerCore(config or model.Config(hot_threshold=0, hit_min=1))
    core.write_map(1, 77, model.patch_code(1, 1, 6))
    core.write_map(2, 5, model.patch_code(2, model.UNMAPPED_SLOT, 6))
    core.run = True
    return core


def test_latency_and_window_length():
    core = single_hit_core()
    for _ in range(40):
        assert core.step() == model.IDLE_WORD
    outputs = [core.step(1 << 2, [0, 0, 77, 0, 0, 0, 0, 0])]
    outputs += [core.step() for _ in range(model.LATENCY + model.WINDOW_DEPTH + 4)]
    hit_word = model.make_word(True, False, 1, 1, 9, 1)
    changed = [number for number, word in enumerate(outputs) if word != model.IDLE_WORD]
    assert changed == list(range(model.LATENCY, model.LATENCY + model.WINDOW_DEPTH))
    assert all(outputs[number] == hit_word for number in changed)


def test_unmapped_and_stopped_hits_are_dropped():
    core = single_hit_core()
    core.step(1 << 4, [0, 0, 0, 0, 5, 0, 0, 0])
    assert core.window == [0] * healpix.PIXELS
    core.run = False
    core.step(1 << 3, [0, 0, 0, 77, 0, 0, 0, 0])
    assert core.window == [0] * healpix.PIXELS
    core.run = True
    core.step(1 << 3, [0, 0, 0, 77, 0, 0, 0, 0])
    assert sum(core.window) == 1


def test_invalid_lanes_are_ignored():
    core = single_hit_core()
    core.step(0, [77] * 8)
    assert core.window == [0] * healpix.PIXELS


def test_unlisted_channel_is_an_error():
    core = single_hit_core()
    with pytest.raises(KeyError):
        core.step(1, [77, 0, 0, 0, 0, 0, 0, 0])


# HISTORY

ACCEPTED = 0x8000_0000


def test_history_freezes_on_accept():
    history = model.History()
    for number in range(5):
        history.clock(number)
    history.clock(ACCEPTED | 5)
    assert history.frozen
    assert history.frozen_pointer == 5
    assert history.frozen_fill == 6
    history.clock(7)
    assert history.pointer == 6
    assert history.valid_words() == [ACCEPTED | 5, 4, 3, 2, 1, 0]


def test_history_fill_held_at_depth():
    history = model.History()
    for number in range(1500):
        history.clock(number)
    history.clock(ACCEPTED)
    assert history.frozen_pointer == 1500 % model.HISTORY_DEPTH
    assert history.frozen_fill == model.HISTORY_DEPTH
    assert len(history.valid_words()) == model.HISTORY_DEPTH


def test_history_rearm_and_quick_freeze():
    history = model.History()
    for number in range(10):
        history.clock(number)
    history.clock(ACCEPTED | 10)
    history.clock(11, rearm=True)
    assert not history.frozen
    history.clock(ACCEPTED | 12)
    assert history.frozen
    assert history.frozen_pointer == 11
    assert history.frozen_fill == 1
    assert history.valid_words() == [ACCEPTED | 12]


def test_history_rearm_wins_over_same_edge_accept():
    history = model.History()
    history.clock(1)
    history.clock(ACCEPTED | 2, rearm=True)
    assert not history.frozen
    assert history.pointer == 2
    history.clock(3)
    assert history.fill == 1


def test_history_reset_keeps_memory():
    history = model.History()
    history.clock(ACCEPTED | 9)
    history.reset()
    assert history.pointer == 0
    assert not history.frozen
    assert history.memory[0] == ACCEPTED | 9

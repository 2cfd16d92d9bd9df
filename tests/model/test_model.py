# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import os
import random

import pytest

import make_cases as cases
import psa_model as model

CASE_DIR = os.path.join(os.path.dirname(__file__), "..", "cases")
UNIT     = 256


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def grid_interaction(rng, crystal_type, segment, energy):
    count = model.coarse_count(crystal_type, segment)
    while True:
        x, y, z, valid = model.coarse_coordinates(crystal_type, segment, rng.randrange(count))
        if valid:
            return cases.Interaction(segment, x, y, z, energy)


def exact_event(rng, crystal_type, hits):
    # The basis starts at sample 0 and t0_fraction 0 puts t0 at 0, so the
    # alignment moves the start to sample 8 exactly, as in the basis.
    return cases.make_event(0x0ABC, 7, crystal_type, hits, rng, start16=0, noise=0)


def mismatches(expected, actual):
    found = [(i, e, a) for i, (e, a) in enumerate(zip(expected, actual)) if e != a]
    if len(expected) != len(actual):
        found.append(("count", len(expected), len(actual)))
    return found


class TableBasis(model.PulseBasis):
    """Pulse basis with the valid flag of chosen phases forced clear."""

    def __init__(self, coarse_valid=True, fine_valid=True):
        self.coarse_valid = coarse_valid
        self.fine_valid = fine_valid

    def coarse_points(self, crystal_type, segment, count=None):
        points = super().coarse_points(crystal_type, segment, count)
        for point in points:
            point.valid = point.valid and self.coarse_valid
        return points

    def fine_points(self, crystal_type, segment, centre, count=model.FINE_POINTS):
        points = super().fine_points(crystal_type, segment, centre, count)
        for point in points:
            point.valid = point.valid and self.fine_valid
        return points


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("energy, expected", [
    (0,     (1 << 24) - 1),
    (1,     (1 << 24) - 1),
    (2,     1 << 23),
    (3,     5592405),
    (150,   111848),
    (256,   65536),
    (65535, 256),
])
def test_reciprocal(energy, expected):
    assert model.reciprocal(energy) == expected


@pytest.mark.parametrize("value, expected", [
    (2047, 2047), (2048, 2047), (100000, 2047),
    (-2048, -2048), (-2049, -2048), (-100000, -2048), (0, 0),
])
def test_sat12(value, expected):
    assert model.sat12(value) == expected


def test_normalize_rounds_down():
    assert model.normalize(150, model.reciprocal(150)) == 255
    assert model.normalize(-1, model.reciprocal(3)) == -86
    assert model.normalize(8191, model.reciprocal(21)) == 2047
    assert model.normalize(-8192, model.reciprocal(21)) == -2048


def test_residual_saturates():
    trace = [2047, -2048] + [0] * 190
    basis = [-300, 300] + [0] * 190
    weights = [2, 3] + [1] * 190
    assert model.score_point(trace, basis, weights) == 2 * 2047 ** 2 + 3 * 2048 ** 2


def test_start_time_example():
    core = [0, 0, 0, 0, 100, 300] + [500] * 26
    assert model.start_time(core, 1000, 64) == (64 + 12, False)


def test_start_time_limits():
    ramp = [0, 100, 250, 400] + [1000] * 28
    assert model.start_time(ramp, 1000, 64) == (32, False)
    assert model.start_time([300] * 32, 1000, 64) == (0, False)
    assert model.start_time([200] * 32, 1000, 64) == (128, True)
    assert model.start_time([-5, -3] + [0] * 30, 0, 64) == (32, False)


def test_align_edges():
    trace = list(range(0, 320, 10))
    assert model.align(trace, 128) == trace
    assert model.align(trace, 0) == [0] * 9 + trace[1:24]
    assert model.align(trace, 496)[8:] == [310] * 24

    falling = [10, 3] + [0] * 30
    assert model.align(falling, 120)[1] == 10 + ((-7 * 8) >> 4)
    assert model.align(falling, 120)[1] == 6


def test_neighbours():
    assert model.neighbours(0) == [5, 1, None, 6]
    assert model.neighbours(35) == [34, 30, 29, None]
    assert model.neighbours(14) == [13, 15, 8, 20]


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

def test_event_round_trip():
    rng = random.Random(1)
    event = cases.make_event(0xBEEF, 119, 2, [grid_interaction(rng, 2, 20, 900)], rng)
    beats = model.build_event(event)
    assert len(beats) == model.EVENT_BEATS
    assert model.parse_event(beats) == event
    assert model.field_get(beats[0], 32 + 20, 1) == 1


def test_search_round_trip():
    rng = random.Random(2)
    event = cases.make_event(0x1234, 3, 1, [grid_interaction(rng, 1, 9, 700)], rng)
    search = model.prepare_searches(event, model.Config())[0]
    assert model.parse_search(search.beats()) == search


def test_fill_layout():
    point = model.Point(x=39, y=17, z=5, valid=True, samples=[(n % 1000) - 500 for n in range(192)])
    beats = model.point_beats(point, bank=1, phase=1, sequence=2)
    assert [model.field_get(beat, 120, 8) for beat in beats] == [0xE] * 4
    assert model.field_get(beats[0], 248, 6) == 39
    assert model.field_get(beats[0], 376, 6) == 17
    assert model.field_get(beats[0], 504, 6) == 5
    assert model.field_get(beats[1], 248, 1) == 1
    assert model.to_signed(model.field_get(beats[2], 128 * 3 + 10 * 11, 10), 10) == point.samples[96 + 47]
    assert model.bank_points(beats) == [point]


def test_weight_write():
    config = model.Config()
    config.write(0x0617, 0xF0000003)
    assert config.weights[184] == 3
    assert config.weights[191] == 15
    assert model.config_from_writes([(a << 32) | d for a, d in config.writes()]) == config


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def test_exact_basis_scores_zero():
    crystal_type, segment = 1, 20
    for k in range(model.coarse_count(crystal_type, segment)):
        x, y, z, valid = model.coarse_coordinates(crystal_type, segment, k)
        if not valid:
            continue
        samples = model.basis_samples(x, y, z, crystal_type, segment)
        search = model.Search(tag=1, crystal=2, crystal_type=crystal_type, segment=segment,
                              energy=UNIT, flags=0, samples=samples)
        result = model.run_search(search, [1] * model.SEARCH_SAMPLES)
        assert (result.x, result.y, result.z, result.score, result.status) == (x, y, z, 0, 0)


def test_exact_event_scores_zero():
    rng = random.Random(3)
    hit = grid_interaction(rng, 0, 27, UNIT)
    results = model.locate(exact_event(rng, 0, [hit]), model.Config(t0_fraction=0))
    assert [(r.segment, r.x, r.y, r.z, r.score) for r in results] == [(27, hit.x, hit.y, hit.z, 0)]


def two_hit_event(seed):
    """Two hits of equal energy and rise time whose neighbourhoods do not meet."""
    rng = random.Random(seed)
    crystal_type = rng.randrange(3)
    while True:
        first, second = rng.sample(range(model.SEGMENTS), 2)
        around = [set([s] + model.neighbours(s)) - {None} for s in (first, second)]
        if around[0] & around[1]:
            continue
        hits = [grid_interaction(rng, crystal_type, first, 2 * UNIT)]
        rise = model.rise_time(hits[0].x, hits[0].y, hits[0].z, crystal_type)
        for _ in range(200):
            hit = grid_interaction(rng, crystal_type, second, 2 * UNIT)
            if model.rise_time(hit.x, hit.y, hit.z, crystal_type) == rise:
                hits.append(hit)
                return exact_event(rng, crystal_type, hits), hits


@pytest.mark.parametrize("seed", range(4))
def test_two_hit_finds_true_points(seed):
    event, hits = two_hit_event(seed)
    results = model.locate(event, model.Config(t0_fraction=0))
    found = {r.segment: (r.x, r.y, r.z, r.score) for r in results}
    assert found == {h.segment: (h.x, h.y, h.z, 0) for h in hits}


def test_two_hit_needs_core_energy():
    # Scaling the core by the hit segment's energy puts it at 2.0, and the
    # search then misses the true point.
    event, hits = two_hit_event(0)
    config = model.Config(t0_fraction=0)
    misses = 0
    for search, hit in zip(model.prepare_searches(event, config), hits):
        recip = model.reciprocal(search.energy)
        search.samples[160:] = [model.normalize(a, recip) for a in model.align(event.traces[36], 0)]
        result = model.run_search(search, config.weights)
        misses += (result.x, result.y, result.z) != (hit.x, hit.y, hit.z)
    assert misses == len(hits)


def test_wrong_trace_is_seen():
    rng = random.Random(3)
    hit = grid_interaction(rng, 0, 27, UNIT)
    event = exact_event(rng, 0, [hit])
    good = [r.pack() for r in model.locate(event, model.Config(t0_fraction=0))]

    event.traces[27][20] += 40
    bad = [r.pack() for r in model.locate(event, model.Config(t0_fraction=0))]
    assert mismatches(good, bad)
    assert model.unpack_result(bad[0]).score > 0


# ----------------------------------------------------------------------------
# Error paths
# ----------------------------------------------------------------------------

def first_search():
    rng = random.Random(4)
    event = cases.make_event(0x7777, 9, 2, [grid_interaction(rng, 2, 4, 800)], rng)
    return model.prepare_searches(event, model.Config())[0]


@pytest.mark.parametrize("coarse, fine, status", [
    (None, None, model.STATUS_OK),
    (4,    None, model.STATUS_OK),
    (512,  None, model.STATUS_OK),
    (7,    None, model.STATUS_FILL_ERROR),
    (516,  None, model.STATUS_FILL_ERROR),
    (None, 496,  model.STATUS_FILL_ERROR),
    (None, 504,  model.STATUS_FILL_ERROR),
    (None, 499,  model.STATUS_FILL_ERROR),
])
def test_fill_length(coarse, fine, status):
    result = model.run_search(first_search(), [1] * 192, coarse_beats=coarse, fine_beats=fine)
    assert result.status == status
    if status != model.STATUS_OK:
        assert (result.x, result.y, result.z, result.score) == (0, 0, 0, model.SCORE_NONE)
        assert (result.tag, result.segment, result.energy) == (0x7777, 4, 800)


@pytest.mark.parametrize("coarse_valid, fine_valid", [(False, True), (True, False)])
def test_no_point(coarse_valid, fine_valid):
    basis = TableBasis(coarse_valid, fine_valid)
    result = model.run_search(first_search(), [1] * 192, basis)
    assert result.status == model.STATUS_NO_POINT
    assert (result.x, result.y, result.z, result.score) == (0, 0, 0, model.SCORE_NONE)


def test_zero_weights_tie_to_first_valid_point():
    result = model.run_search(first_search(), [0] * 192)
    first = next(k for k in range(64) if model.coarse_coordinates(2, 4, k)[3])
    centre = model.coarse_coordinates(2, 4, first)[:3]
    assert result.score == 0
    assert (result.x, result.y, result.z) == model.fine_coordinates(centre, 0)[:3]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def test_cases_up_to_date(tmp_path):
    cases.main(["--out", str(tmp_path)])
    for name in cases.CASES:
        for kind in ("events", "results", "config"):
            committed = os.path.join(CASE_DIR, f"{name}.{kind}.hex")
            with open(committed) as old, open(tmp_path / f"{name}.{kind}.hex") as new:
                assert old.read() == new.read(), f"{name}.{kind}.hex differs from the generator"


@pytest.mark.parametrize("name", list(cases.CASES))
def test_case_results_from_files(name):
    config = model.config_from_writes(model.read_hex(os.path.join(CASE_DIR, f"{name}.config.hex")))
    expected = model.read_hex(os.path.join(CASE_DIR, f"{name}.results.hex"))
    actual = []
    for beats in model.events_from_beats(model.read_hex(os.path.join(CASE_DIR, f"{name}.events.hex"))):
        actual.extend(r.pack() for r in model.locate(model.parse_event(beats), config))
    assert not mismatches(expected, actual)
    assert all(model.field_get(word, model.RES_ENGINE_LSB, 2) == 0 for word in expected)


def test_case_file_count_is_checked(tmp_path):
    broken = tmp_path / "short.results.hex"
    broken.write_text("00000000000000000000000000000002\n" + "0" * 32 + "\n")
    with pytest.raises(ValueError):
        model.read_hex(str(broken))


# ----------------------------------------------------------------------------
# Fill data coverage
# ----------------------------------------------------------------------------

def winning_point(search, weights):
    coarse_beats = model.fill_beats(model.PulseBasis().coarse_points(search.crystal_type, search.segment), 0, 0, 0)
    coarse, _ = model.search_phase(search.samples, model.bank_points(coarse_beats), weights)
    fine = model.PulseBasis().fine_points(search.crystal_type, search.segment, (coarse.x, coarse.y, coarse.z))
    fine, _ = model.search_phase(search.samples, model.bank_points(model.fill_beats(fine, 0, 0, 0)), weights)
    return fine


def reached_values(search, weights, point):
    """(macro, bit, value) of a bank word that the result of the search shows.

    A stuck bit changes the result whenever it changes the score of the
    winning point, or its coordinates.
    """
    reached = set()
    for n in range(model.SEARCH_SAMPLES):
        if weights[n] == 0:
            continue
        stored = point.samples[n] & 0x3FF
        square = model.sat12(search.samples[n] - point.samples[n]) ** 2
        for k in range(model.BASIS_WIDTH):
            flipped = model.to_signed(stored ^ (1 << k), model.BASIS_WIDTH)
            if model.sat12(search.samples[n] - flipped) ** 2 != square:
                reached.add(((n % 96) // 12, 10 * (n % 12) + k, (stored >> k) & 1))
    for macro, value in ((1, point.x), (2, point.y), (3, point.z)):
        for k in range(6):
            reached.add((macro, 120 + k, (value >> k) & 1))
    return reached


def test_fill_bits_reach_results():
    counts = {}
    for name, make in cases.CASES.items():
        config, events = make()
        for event in events:
            for search in model.prepare_searches(event, config):
                if model.run_search(search, config.weights).status != model.STATUS_OK:
                    continue
                point = winning_point(search, config.weights)
                for key in reached_values(search, config.weights, point):
                    counts[key] = counts.get(key, 0) + 1

    wanted = [(m, bit, value) for m in range(8) for bit in range(120) for value in (0, 1)]
    wanted += [(m, bit, value) for m in (1, 2, 3) for bit in range(120, 126) for value in (0, 1)]
    missing = [key for key in wanted if counts.get(key, 0) == 0]
    assert not missing
    assert min(counts[key] for key in wanted if key[1] < 120) >= 20

# ============================================================================
# make_cases.py : test events and expected results for the testbench
# ============================================================================

import argparse
import os
import random
import sys
from dataclasses import dataclass

import psa_model as model

# ----------------------------------------------------------------------------
# Event synthesis
# ----------------------------------------------------------------------------

RAW_HIGH   = (1 << (model.RAW_WIDTH - 1)) - 1
RAW_LOW    = -(1 << (model.RAW_WIDTH - 1))
NOISE      = 2


@dataclass
class Interaction:
    segment: int
    x: int
    y: int
    z: int
    energy: int


def rounded_ratio(numerator, denominator):
    # Round half away from zero, so that positive and negative pulses match.
    sign = -1 if (numerator < 0) != (denominator < 0) else 1
    numerator = abs(numerator)
    denominator = abs(denominator)
    return sign * ((2 * numerator + denominator) // (2 * denominator))


def shifted_shape(shape, start16, j):
    """Basis shape at sample j of a pulse starting at start16, times 16.

    Between whole samples the basis is interpolated linearly, which is the
    inverse of the front end's alignment.
    """
    position = 16 * j - start16
    u = position >> 4
    f = position & 15
    return shape(u) * (16 - f) + shape(u + 1) * f


def synthesize_traces(interactions, crystal_type, start16, rng, noise=NOISE):
    """Event traces of the interactions, with the basis start at start16 sixteenths."""
    sums = [[0] * model.TRACE_LENGTH for _ in range(model.TRACES)]

    for hit in interactions:
        rise = model.rise_time(hit.x, hit.y, hit.z, crystal_type)

        def settle(u):
            return model.settle_shape(256, rise, u)

        for j in range(model.TRACE_LENGTH):
            pulse = hit.energy * shifted_shape(settle, start16, j)
            sums[hit.segment][j] += pulse
            sums[model.CORE_TRACE][j] += pulse

        for i, neighbour in enumerate(model.neighbours(hit.segment), start=1):
            if neighbour is None:
                continue

            def induced(u):
                return model.neighbour_shape(hit.x, hit.y, hit.z, crystal_type, hit.segment, i, u)

            for j in range(model.TRACE_LENGTH):
                sums[neighbour][j] += hit.energy * shifted_shape(induced, start16, j)

    # Sums are in 1/4096 of the energy unit: 1/256 for the basis and 1/16
    # for the interpolation.
    traces = []
    for trace in sums:
        noisy = [rounded_ratio(value, 4096) + rng.randint(-noise, noise) for value in trace]
        traces.append([max(RAW_LOW, min(RAW_HIGH, value)) for value in noisy])
    return traces


def make_event(tag, crystal, crystal_type, interactions, rng,
               start16=None, hit_mask=None, energy_overrides=None, noise=NOISE):
    if start16 is None:
        start16 = 16 * model.REFERENCE_SAMPLE + rng.randint(-40, 80)
    traces = synthesize_traces(interactions, crystal_type, start16, rng, noise)

    energies = [0] * model.TRACES
    for hit in interactions:
        energies[hit.segment] += hit.energy
        energies[model.CORE_TRACE] += hit.energy
    for index, energy in (energy_overrides or {}).items():
        energies[index] = energy

    if hit_mask is None:
        hit_mask = 0
        for hit in interactions:
            hit_mask |= 1 << hit.segment

    return model.Event(tag=tag,
                       crystal=crystal,
                       crystal_type=crystal_type,
                       hit_mask=hit_mask,
                       energies=energies,
                       traces=traces)


def pick_point(rng, crystal_type, segment):
    """A point of the 2 mm grid within reach of a valid coarse point."""
    count = model.coarse_count(crystal_type, segment)
    while True:
        x, y, z, valid = model.coarse_coordinates(crystal_type, segment, rng.randrange(count))
        if valid:
            break
    return (x + rng.randint(-2, 2), y + rng.randint(-2, 2), z + rng.randint(-2, 2))


def interaction(rng, crystal_type, segment, energy):
    x, y, z = pick_point(rng, crystal_type, segment)
    return Interaction(segment, x, y, z, energy)


def separate_segments(rng, count, rings=range(6)):
    """Segments of which no two are neighbours."""
    while True:
        chosen = []
        for _ in range(count):
            chosen.append(6 * rng.choice(list(rings)) + rng.randrange(6))
        clash = any(a == b or a in model.neighbours(b) for a in chosen for b in chosen if a is not b)
        if len(set(chosen)) == count and not clash:
            return chosen


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_basic():
    rng = random.Random(101)
    events = []
    for n in range(3):
        crystal_type = n % 3
        segment = rng.randrange(model.SEGMENTS)
        hit = interaction(rng, crystal_type, segment, rng.randint(300, 1500))
        events.append(make_event(0x0100 + n, rng.randrange(120), crystal_type, [hit], rng))
    return model.Config(), events


def case_workload():
    rng = random.Random(202)
    events = []
    for n in range(24):
        crystal_type = rng.randrange(3)
        count = rng.choice((1, 2, 2, 3))
        segments = separate_segments(rng, count)
        hits = [interaction(rng, crystal_type, s, rng.randint(100, 2000)) for s in segments]
        events.append(make_event(0x1000 + n, rng.randrange(120), crystal_type, hits, rng))
    return model.Config(), events


def case_twohit():
    # The events match their basis exactly: t0 fraction 0 puts t0 at 0, the
    # pulses start at sample 0 with no noise, and both hits have the same
    # energy, a power of two, and the same rise time. Their neighbourhoods
    # do not meet. The points have coordinates of 32 and more, which located
    # events seldom reach, and the last event's first hit lies on an invalid
    # coarse point.
    rng = random.Random(303)
    config = model.Config(t0_fraction=0)
    plans = [
        (1, 512, [(17, 36, 36, 33), (35, 33, 33, 36)]),
        (0, 256, [(35, 36, 36, 33), (17, 36, 33, 36)]),
        (2, 1024, [(35, 36, 33, 33), (17, 36, 33, 33)]),
    ]
    events = []
    for n, (crystal_type, energy, points) in enumerate(plans):
        hits = [Interaction(segment, x, y, z, energy) for segment, x, y, z in points]
        events.append(make_event(0x2000 + n, rng.randrange(120), crystal_type, hits, rng,
                                 start16=0, noise=0))
    return config, events


def case_lowenergy():
    rng = random.Random(404)
    events = []

    # Weak segment beside a strong neighbour
    segment = 14
    neighbour = model.neighbours(segment)[1]
    hits = [interaction(rng, 1, segment, 150),
            interaction(rng, 1, neighbour, 1180)]
    events.append(make_event(0x3000, 17, 1, hits, rng))

    # The neighbour peaks at 2,017 above, just inside the range. This one is
    # strong enough to saturate.
    hits = [interaction(rng, 1, segment, 150),
            interaction(rng, 1, neighbour, 1300)]
    events.append(make_event(0x3001, 18, 1, hits, rng))

    # Just above threshold with a large core. Strong negative transients
    # drive the hit segment and one neighbour to -2,048, so that residuals
    # saturate as well.
    segment = 21
    outer = model.neighbours(segment)[3]
    beside = model.neighbours(segment)[1]
    below = model.neighbours(beside)[2]
    while True:
        pull = interaction(rng, 2, below, 1900)
        if model.neighbour_amplitude(pull.x, pull.y, pull.z, 2, below, 4) <= -24:
            break
    while True:
        push = interaction(rng, 2, outer, 1900)
        if model.neighbour_amplitude(push.x, push.y, push.z, 2, outer, 3) <= -24:
            break
    hits = [interaction(rng, 2, segment, model.THRESHOLD_RESET + 1), push, pull]
    events.append(make_event(0x3002, 64, 2, hits, rng))
    return model.Config(), events


def case_edges():
    rng = random.Random(505)
    events = []

    # Ring 0 and ring 5
    hits = [interaction(rng, 0, 2, 900), interaction(rng, 0, 33, 1100)]
    events.append(make_event(0xFFFF, 119, 0, hits, rng))

    # Core never reaches its level, so NO_T0 is set
    hits = [interaction(rng, 1, 5, 800)]
    events.append(make_event(0x4001, 0, 1, hits, rng, start16=16 * 30 + 8))

    # Core already above its level at sample 0, so t0 is 0
    hits = [interaction(rng, 2, 30, 1200)]
    events.append(make_event(0x4002, 60, 2, hits, rng, start16=-16 * 8))

    # Core starting at sample 0
    hits = [interaction(rng, 2, 11, 600), interaction(rng, 2, 26, 700)]
    events.append(make_event(0x4003, 61, 2, hits, rng, start16=0))

    # Every mask bit set, threshold alone selects, core energy 0
    hits = [interaction(rng, 0, 7, 500)]
    events.append(make_event(0x4004, 1, 0, hits, rng, hit_mask=(1 << model.SEGMENTS) - 1,
                             energy_overrides={model.CORE_TRACE: 0, 8: 20, 9: 21}))

    # Hit segment with its mask bit clear
    hits = [interaction(rng, 1, 19, 700), interaction(rng, 1, 4, 650)]
    events.append(make_event(0x4005, 2, 1, hits, rng, hit_mask=1 << 19))
    return model.Config(), events


def case_weights():
    rng = random.Random(606)
    config = model.Config(threshold=100, t0_fraction=96)
    for n in range(model.SEARCH_SAMPLES):
        config.weights[n] = rng.choice((0, 0, 1, 2, 3, 5, 8, 15, 15))

    events = []
    for n in range(4):
        crystal_type = rng.randrange(3)
        segments = separate_segments(rng, 2)
        hits = [interaction(rng, crystal_type, s, rng.randint(200, 1800)) for s in segments]
        events.append(make_event(0x5000 + n, rng.randrange(120), crystal_type, hits, rng))

    # Energies at the threshold: 100 is not hit, 101 is
    hits = [interaction(rng, 0, 8, 100), interaction(rng, 0, 22, 101)]
    events.append(make_event(0x5004, 5, 0, hits, rng))
    return config, events


def case_malformed():
    rng = random.Random(707)
    events = []
    for n in range(2):
        hit = interaction(rng, n, 12 + 7 * n, rng.randint(400, 1200))
        events.append(make_event(0x6000 + n, 30 + n, n, [hit], rng))
    return model.Config(), events


CASES = {
    "basic":     case_basic,
    "workload":  case_workload,
    "twohit":    case_twohit,
    "lowenergy": case_lowenergy,
    "edges":     case_edges,
    "weights":   case_weights,
    "malformed": case_malformed,
}


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_lines(path, count_digits, line_digits, values):
    with open(path, "w") as handle:
        handle.write("// generated by model/make_cases.py from the reference model, do not edit\n")
        handle.write(f"{len(values):0{count_digits}x}\n")
        for value in values:
            handle.write(f"{value:0{line_digits}x}\n")


def write_case(directory, name, config, events):
    beats = []
    results = []
    for event in events:
        event_beats = model.build_event(event)
        for index, beat in enumerate(event_beats):
            last = 1 if index == len(event_beats) - 1 else 0
            beats.append((last << 128) | beat)
        results.extend(result.pack() for result in model.locate(event, config))

    writes = [(address << 32) | data for address, data in config.writes()]

    write_lines(os.path.join(directory, f"{name}.events.hex"), 33, 33, beats)
    write_lines(os.path.join(directory, f"{name}.results.hex"), 32, 32, results)
    write_lines(os.path.join(directory, f"{name}.config.hex"), 12, 12, writes)
    return len(events), len(results)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or CASES:
        config, events = CASES[name]()
        event_count, result_count = write_case(arguments.out, name, config, events)
        print(f"{name:10s} {event_count:3d} events {result_count:3d} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# psa_model.py : bit-exact reference model of the locator
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

EVENT_BEATS        = 154
ENERGY_BEAT0       = 1
TRACE_BEAT0        = 6
SEGMENTS           = 36
TRACES             = 37
CORE_TRACE         = 36
TRACE_LENGTH       = 32
RAW_WIDTH          = 14

SEARCH_BEATS       = 25
SEARCH_SAMPLES     = 192
SEARCH_TRACES      = 6
REFERENCE_SAMPLE   = 8

BASIS_WIDTH        = 10
WORD_SAMPLES       = 12
ROW_SAMPLES        = 96
BEATS_PER_POINT    = 4
COARSE_MAX_BEATS   = 512
FINE_POINTS        = 125
FINE_BEATS         = FINE_POINTS * BEATS_PER_POINT
SCORE_WIDTH        = 36
SCORE_NONE         = (1 << SCORE_WIDTH) - 1

GRID_LIMIT         = 39
COORD_MASK         = 0x3F

STATUS_OK          = 0
STATUS_FILL_ERROR  = 1
STATUS_NO_POINT    = 2

FLAG_NO_T0         = 0x1

PHASE_COARSE       = 0
PHASE_FINE         = 1

# Event header
EVT_TAG_LSB        = 0
EVT_CRYSTAL_LSB    = 16
EVT_TYPE_LSB       = 24
EVT_MASK_LSB       = 32

# Search header
HDR_TAG_LSB        = 112
HDR_CRYSTAL_LSB    = 105
HDR_TYPE_LSB       = 103
HDR_SEGMENT_LSB    = 97
HDR_ENERGY_LSB     = 81
HDR_FLAGS_LSB      = 77

# Result
RES_TAG_LSB        = 112
RES_CRYSTAL_LSB    = 105
RES_TYPE_LSB       = 103
RES_SEGMENT_LSB    = 97
RES_X_LSB          = 91
RES_Y_LSB          = 85
RES_Z_LSB          = 79
RES_ENERGY_LSB     = 63
RES_SCORE_LSB      = 27
RES_STATUS_LSB     = 23
RES_ENGINE_LSB     = 21
RES_FLAGS_LSB      = 17

# Basis request
REQ_ENGINE_LSB     = 30
REQ_BANK           = 29
REQ_SEQ_LSB        = 27
REQ_TYPE_LSB       = 25
REQ_SEGMENT_LSB    = 19
REQ_PHASE          = 18
REQ_X_LSB          = 12
REQ_Y_LSB          = 6
REQ_Z_LSB          = 0

# Fill beat spare bits
FILL_TAG_LSB       = 120
FILL_X_LSB         = 248
FILL_Y_LSB         = 376
FILL_Z_LSB         = 504
FILL_VALID_BIT     = 248

# Registers
PART_FRONTEND      = 0x01
PART_ENGINE0       = 0x02
PART_BROADCAST     = 0x06
FE_THRESHOLD       = 0x00
FE_T0_FRACTION     = 0x01
ENG_WEIGHT0        = 0x00
WEIGHT_REGISTERS   = 24

THRESHOLD_RESET    = 20
T0_FRACTION_RESET  = 64
WEIGHT_RESET       = 1


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------

def field_get(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def field_put(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sat12(value):
    return saturate(value, 12)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Config:
    threshold: int = THRESHOLD_RESET
    t0_fraction: int = T0_FRACTION_RESET
    weights: list = field(default_factory=lambda: [WEIGHT_RESET] * SEARCH_SAMPLES)

    def write(self, address, data):
        partition = address >> 8
        register = address & 0xFF
        if partition == PART_FRONTEND and register == FE_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif partition == PART_FRONTEND and register == FE_T0_FRACTION:
            self.t0_fraction = data & 0xFF
        elif partition in (PART_BROADCAST, PART_ENGINE0, PART_ENGINE0 + 1,
                           PART_ENGINE0 + 2, PART_ENGINE0 + 3):
            # The model keeps one weight table, so a write to a single engine
            # is taken as a write to all of them.
            if ENG_WEIGHT0 <= register < ENG_WEIGHT0 + WEIGHT_REGISTERS:
                base = 8 * (register - ENG_WEIGHT0)
                for i in range(8):
                    self.weights[base + i] = (data >> (4 * i)) & 0xF

    def writes(self):
        """Register writes that bring a reset locator to this configuration."""
        result = []
        if self.threshold != THRESHOLD_RESET:
            result.append(((PART_FRONTEND << 8) | FE_THRESHOLD, self.threshold))
        if self.t0_fraction != T0_FRACTION_RESET:
            result.append(((PART_FRONTEND << 8) | FE_T0_FRACTION, self.t0_fraction))
        if any(weight != WEIGHT_RESET for weight in self.weights):
            for k in range(WEIGHT_REGISTERS):
                data = 0
                for i in range(8):
                    data |= (self.weights[8 * k + i] & 0xF) << (4 * i)
                result.append(((PART_BROADCAST << 8) | (ENG_WEIGHT0 + k), data))
        return result


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------

@dataclass
class Event:
    tag: int
    crystal: int
    crystal_type: int
    hit_mask: int
    energies: list
    traces: list


def build_event(event):
    header = (field_put(event.tag, EVT_TAG_LSB, 16)
              | field_put(event.crystal, EVT_CRYSTAL_LSB, 7)
              | field_put(event.crystal_type, EVT_TYPE_LSB, 2)
              | field_put(event.hit_mask, EVT_MASK_LSB, SEGMENTS))
    beats = [header]

    words = list(event.energies) + [0] * (40 - TRACES)
    for b in range(5):
        beat = 0
        for k in range(8):
            beat |= field_put(words[8 * b + k], 16 * k, 16)
        beats.append(beat)

    for trace in event.traces:
        for b in range(TRACE_LENGTH // 8):
            beat = 0
            for k in range(8):
                beat |= field_put(trace[8 * b + k], 16 * k, 16)
            beats.append(beat)

    assert len(beats) == EVENT_BEATS
    return beats


def parse_event(beats):
    if len(beats) != EVENT_BEATS:
        raise ValueError(f"an event has {EVENT_BEATS} beats, got {len(beats)}")
    header = beats[0]

    energies = []
    for k in range(TRACES):
        energies.append(field_get(beats[ENERGY_BEAT0 + k // 8], 16 * (k % 8), 16))

    traces = []
    for t in range(TRACES):
        trace = []
        for n in range(TRACE_LENGTH):
            container = field_get(beats[TRACE_BEAT0 + 4 * t + n // 8], 16 * (n % 8), 16)
            trace.append(to_signed(container, RAW_WIDTH))
        traces.append(trace)

    return Event(tag=field_get(header, EVT_TAG_LSB, 16),
                 crystal=field_get(header, EVT_CRYSTAL_LSB, 7),
                 crystal_type=field_get(header, EVT_TYPE_LSB, 2),
                 hit_mask=field_get(header, EVT_MASK_LSB, SEGMENTS),
                 energies=energies,
                 traces=traces)


# ----------------------------------------------------------------------------
# Preparation arithmetic
# ----------------------------------------------------------------------------

def neighbours(segment):
    ring, sector = divmod(segment, 6)
    previous = 6 * ring + (sector + 5) % 6
    following = 6 * ring + (sector + 1) % 6
    inner = 6 * (ring - 1) + sector if ring > 0 else None
    outer = 6 * (ring + 1) + sector if ring < 5 else None
    return [previous, following, inner, outer]


def start_time(core, core_energy, fraction):
    """Return (t0 in sixteenths of a sample, NO_T0 flag)."""
    level = (core_energy * fraction) >> 8
    if core[0] >= level:
        return 0, False
    for k in range(1, TRACE_LENGTH):
        if core[k] >= level:
            quotient = (16 * (level - core[k - 1])) // (core[k] - core[k - 1])
            return 16 * (k - 1) + quotient, False
    return 128, True


def align(trace, t0):
    offset = t0 - 16 * REFERENCE_SAMPLE
    aligned = []
    for j in range(TRACE_LENGTH):
        x = 16 * j + offset
        if x <= 0:
            aligned.append(trace[0])
        elif x >= 16 * (TRACE_LENGTH - 1):
            aligned.append(trace[TRACE_LENGTH - 1])
        else:
            i = x >> 4
            f = x & 15
            aligned.append(trace[i] + (((trace[i + 1] - trace[i]) * f) >> 4))
    return aligned


def reciprocal(energy):
    if energy < 2:
        return (1 << 24) - 1
    return (1 << 24) // energy


def normalize(sample, recip):
    return sat12((sample * recip) >> 16)


# ----------------------------------------------------------------------------
# Searches
# ----------------------------------------------------------------------------

@dataclass
class Search:
    tag: int
    crystal: int
    crystal_type: int
    segment: int
    energy: int
    flags: int
    samples: list

    def header(self):
        return (field_put(self.tag, HDR_TAG_LSB, 16)
                | field_put(self.crystal, HDR_CRYSTAL_LSB, 7)
                | field_put(self.crystal_type, HDR_TYPE_LSB, 2)
                | field_put(self.segment, HDR_SEGMENT_LSB, 6)
                | field_put(self.energy, HDR_ENERGY_LSB, 16)
                | field_put(self.flags, HDR_FLAGS_LSB, 4))

    def beats(self):
        result = [self.header()]
        for b in range(SEARCH_SAMPLES // 8):
            beat = 0
            for k in range(8):
                beat |= field_put(self.samples[8 * b + k], 16 * k, 16)
            result.append(beat)
        return result


def parse_search(beats):
    if len(beats) != SEARCH_BEATS:
        raise ValueError(f"a search has {SEARCH_BEATS} beats, got {len(beats)}")
    header = beats[0]
    samples = []
    for n in range(SEARCH_SAMPLES):
        samples.append(to_signed(field_get(beats[1 + n // 8], 16 * (n % 8), 16), 16))
    return Search(tag=field_get(header, HDR_TAG_LSB, 16),
                  crystal=field_get(header, HDR_CRYSTAL_LSB, 7),
                  crystal_type=field_get(header, HDR_TYPE_LSB, 2),
                  segment=field_get(header, HDR_SEGMENT_LSB, 6),
                  energy=field_get(header, HDR_ENERGY_LSB, 16),
                  flags=field_get(header, HDR_FLAGS_LSB, 4),
                  samples=samples)


def hit_segments(event, config):
    return [s for s in range(SEGMENTS)
            if (event.hit_mask >> s) & 1 and event.energies[s] > config.threshold]


def prepare_searches(event, config):
    core = event.traces[CORE_TRACE]
    core_energy = event.energies[CORE_TRACE]
    t0, no_t0 = start_time(core, core_energy, config.t0_fraction)
    flags = FLAG_NO_T0 if no_t0 else 0
    core_recip = reciprocal(core_energy)

    searches = []
    for segment in hit_segments(event, config):
        energy = event.energies[segment]
        recip = reciprocal(energy)

        sources = [segment] + neighbours(segment)
        samples = []
        for source in sources:
            if source is None:
                samples.extend([0] * TRACE_LENGTH)
                continue
            aligned = align(event.traces[source], t0)
            samples.extend(normalize(a, recip) for a in aligned)

        aligned = align(core, t0)
        samples.extend(normalize(a, core_recip) for a in aligned)

        searches.append(Search(tag=event.tag,
                               crystal=event.crystal,
                               crystal_type=event.crystal_type,
                               segment=segment,
                               energy=energy,
                               flags=flags,
                               samples=samples))
    return searches


# ----------------------------------------------------------------------------
# Test pulse model
# ----------------------------------------------------------------------------

def rise_time(x, y, z, crystal_type):
    return 2 + ((x + y + z + 2 * crystal_type) >> 2)


def neighbour_amplitude(x, y, z, crystal_type, segment, i):
    return ((x * (i + 1) + y * (i + 3) + z * (2 * i + 1) + segment + 5 * crystal_type) % 61) - 30


def settle_shape(amplitude, rise, u):
    if u < 0:
        return 0
    if u < rise:
        return (amplitude * u) // rise
    return amplitude


def transient_shape(amplitude, rise, u):
    if 0 <= u < rise:
        v = u
    elif rise <= u < 2 * rise:
        v = 2 * rise - u
    else:
        v = 0
    magnitude = (abs(amplitude) * v) // rise
    return -magnitude if amplitude < 0 else magnitude


# The ripple has no physical meaning. It sets every bit of every neighbour
# sample to both values across points, also where the transient is 0, so a
# stuck bit of the fill data reaches the scores. It holds its value at the
# start before the pulse, so that an event aligned at t0 = 0 still matches
# its basis exactly.
def ripple(x, y, z, crystal_type, segment, i, u):
    step = max(u, 0)
    return ((5 * x + 7 * y + 11 * z + 13 * segment + 3 * crystal_type + 9 * i + 21 * step) % 16) - 8


def neighbour_shape(x, y, z, crystal_type, segment, i, u):
    amplitude = neighbour_amplitude(x, y, z, crystal_type, segment, i)
    rise = rise_time(x, y, z, crystal_type)
    return transient_shape(amplitude, rise, u) + ripple(x, y, z, crystal_type, segment, i, u)


def basis_trace(x, y, z, crystal_type, segment, i):
    ring = segment // 6
    if (i == 3 and ring == 0) or (i == 4 and ring == 5):
        return [0] * TRACE_LENGTH
    rise = rise_time(x, y, z, crystal_type)
    if i in (0, 5):
        return [settle_shape(256, rise, j - REFERENCE_SAMPLE) for j in range(TRACE_LENGTH)]
    return [neighbour_shape(x, y, z, crystal_type, segment, i, j - REFERENCE_SAMPLE)
            for j in range(TRACE_LENGTH)]


def basis_samples(x, y, z, crystal_type, segment):
    samples = []
    for i in range(SEARCH_TRACES):
        samples.extend(basis_trace(x, y, z, crystal_type, segment, i))
    return samples


@dataclass
class Point:
    x: int
    y: int
    z: int
    valid: bool
    samples: list


def coarse_count(crystal_type, segment):
    return 27 + ((5 * crystal_type + segment) % 24)


def coarse_coordinates(crystal_type, segment, k):
    x = 3 * (1 + k % 4) + 12 * (segment % 3)
    y = 3 * (1 + (k // 4) % 4) + 12 * ((segment // 3) % 3)
    z = 3 * (1 + k // 12) + 12 * ((segment // 6) % 3)
    valid = (7 * k + segment + crystal_type) % 17 != 5
    return x, y, z, valid


def fine_coordinates(centre, i):
    x = centre[0] + i // 25 - 2
    y = centre[1] + (i // 5) % 5 - 2
    z = centre[2] + i % 5 - 2
    valid = all(0 <= c <= GRID_LIMIT for c in (x, y, z))
    return x, y, z, valid


class PulseBasis:
    """Basis provider built on the test pulse model."""

    def coarse_points(self, crystal_type, segment, count=None):
        if count is None:
            count = coarse_count(crystal_type, segment)
        points = []
        for k in range(count):
            x, y, z, valid = coarse_coordinates(crystal_type, segment, k)
            points.append(self._point(x, y, z, valid, crystal_type, segment))
        return points

    def fine_points(self, crystal_type, segment, centre, count=FINE_POINTS):
        points = []
        for i in range(count):
            x, y, z, valid = fine_coordinates(centre, i)
            points.append(self._point(x, y, z, valid, crystal_type, segment))
        return points

    @staticmethod
    def _point(x, y, z, valid, crystal_type, segment):
        # Coordinates go out modulo 64. The basis of a point outside the
        # crystal is taken at those coordinates, which keeps the rise time
        # positive. It is never a candidate, so its samples do not matter.
        x &= COORD_MASK
        y &= COORD_MASK
        z &= COORD_MASK
        return Point(x, y, z, valid, basis_samples(x, y, z, crystal_type, segment))


# ----------------------------------------------------------------------------
# Requests and fill beats
# ----------------------------------------------------------------------------

def build_request(bank, sequence, crystal_type, segment, phase, centre=(0, 0, 0), engine=0):
    return (field_put(engine, REQ_ENGINE_LSB, 2)
            | field_put(bank, REQ_BANK, 1)
            | field_put(sequence, REQ_SEQ_LSB, 2)
            | field_put(crystal_type, REQ_TYPE_LSB, 2)
            | field_put(segment, REQ_SEGMENT_LSB, 6)
            | field_put(phase, REQ_PHASE, 1)
            | field_put(centre[0], REQ_X_LSB, 6)
            | field_put(centre[1], REQ_Y_LSB, 6)
            | field_put(centre[2], REQ_Z_LSB, 6))


def point_beats(point, bank, phase, sequence):
    tag = (bank << 3) | (phase << 2) | (sequence & 3)
    beats = []
    for b in range(BEATS_PER_POINT):
        beat = field_put(tag, FILL_TAG_LSB, 8)
        for w in range(4):
            first = ROW_SAMPLES * (b // 2) + 48 * (b % 2) + WORD_SAMPLES * w
            for q in range(WORD_SAMPLES):
                beat |= field_put(point.samples[first + q], 128 * w + BASIS_WIDTH * q, BASIS_WIDTH)
        if b == 0:
            beat |= field_put(point.x, FILL_X_LSB, 6)
            beat |= field_put(point.y, FILL_Y_LSB, 6)
            beat |= field_put(point.z, FILL_Z_LSB, 6)
        if b == 1 and point.valid:
            beat |= 1 << FILL_VALID_BIT
        beats.append(beat)
    return beats


def fill_beats(points, bank, phase, sequence):
    beats = []
    for point in points:
        beats.extend(point_beats(point, bank, phase, sequence))
    return beats


def bank_points(beats):
    """Points as the engine reads them back from its bank after a fill."""
    rows = {}
    for index, beat in enumerate(beats):
        p, b = divmod(index, BEATS_PER_POINT)
        row = rows.setdefault(2 * p + b // 2, [0] * 8)
        for w in range(4):
            row[4 * (b % 2) + w] = field_get(beat, 128 * w, 128)

    points = []
    for p in range(len(beats) // BEATS_PER_POINT):
        samples = []
        for n in range(SEARCH_SAMPLES):
            word = rows[2 * p + n // ROW_SAMPLES][(n % ROW_SAMPLES) // WORD_SAMPLES]
            samples.append(to_signed(field_get(word, BASIS_WIDTH * (n % WORD_SAMPLES), BASIS_WIDTH),
                                     BASIS_WIDTH))
        spare = [field_get(rows[2 * p][m], 120, 8) for m in range(8)]
        points.append(Point(x=spare[1] & COORD_MASK,
                            y=spare[2] & COORD_MASK,
                            z=spare[3] & COORD_MASK,
                            valid=bool(spare[5] & 1),
                            samples=samples))
    return points


# ----------------------------------------------------------------------------
# Scoring and search
# ----------------------------------------------------------------------------

def score_point(trace, basis, weights):
    score = 0
    for n in range(SEARCH_SAMPLES):
        residual = sat12(trace[n] - basis[n])
        score += weights[n] * residual * residual
    return score


def search_phase(trace, points, weights):
    """Return (winning point, score), or (None, None) with no valid point."""
    best = None
    best_score = None
    for point in points:
        if not point.valid:
            continue
        score = score_point(trace, point.samples, weights)
        if best is None or score < best_score:
            best = point
            best_score = score
    return best, best_score


def coarse_fill_ok(beats):
    return beats % BEATS_PER_POINT == 0 and 0 < beats <= COARSE_MAX_BEATS


def fine_fill_ok(beats):
    return beats == FINE_BEATS


@dataclass
class Result:
    tag: int
    crystal: int
    crystal_type: int
    segment: int
    x: int
    y: int
    z: int
    energy: int
    score: int
    status: int
    flags: int
    engine: int = 0

    def pack(self):
        return (field_put(self.tag, RES_TAG_LSB, 16)
                | field_put(self.crystal, RES_CRYSTAL_LSB, 7)
                | field_put(self.crystal_type, RES_TYPE_LSB, 2)
                | field_put(self.segment, RES_SEGMENT_LSB, 6)
                | field_put(self.x, RES_X_LSB, 6)
                | field_put(self.y, RES_Y_LSB, 6)
                | field_put(self.z, RES_Z_LSB, 6)
                | field_put(self.energy, RES_ENERGY_LSB, 16)
                | field_put(self.score, RES_SCORE_LSB, SCORE_WIDTH)
                | field_put(self.status, RES_STATUS_LSB, 4)
                | field_put(self.engine, RES_ENGINE_LSB, 2)
                | field_put(self.flags, RES_FLAGS_LSB, 4))


def unpack_result(word):
    return Result(tag=field_get(word, RES_TAG_LSB, 16),
                  crystal=field_get(word, RES_CRYSTAL_LSB, 7),
                  crystal_type=field_get(word, RES_TYPE_LSB, 2),
                  segment=field_get(word, RES_SEGMENT_LSB, 6),
                  x=field_get(word, RES_X_LSB, 6),
                  y=field_get(word, RES_Y_LSB, 6),
                  z=field_get(word, RES_Z_LSB, 6),
                  energy=field_get(word, RES_ENERGY_LSB, 16),
                  score=field_get(word, RES_SCORE_LSB, SCORE_WIDTH),
                  status=field_get(word, RES_STATUS_LSB, 4),
                  engine=field_get(word, RES_ENGINE_LSB, 2),
                  flags=field_get(word, RES_FLAGS_LSB, 4))


def delivered_fill(provider_points, beats):
    """Beats of a fill of the given length, from the provider's points in order."""
    points = provider_points(-(-beats // BEATS_PER_POINT))
    return fill_beats(points, 0, 0, 0)[:beats]


def run_search(search, weights, basis=None, coarse_beats=None, fine_beats=None):
    """Coarse and fine search of one prepared search, giving its result.

    coarse_beats and fine_beats override the length of the fills, to model a
    short or long fill from the basis memory.
    """
    if basis is None:
        basis = PulseBasis()

    def finish(status, point=None, score=SCORE_NONE):
        return Result(tag=search.tag,
                      crystal=search.crystal,
                      crystal_type=search.crystal_type,
                      segment=search.segment,
                      x=point.x if point else 0,
                      y=point.y if point else 0,
                      z=point.z if point else 0,
                      energy=search.energy,
                      score=score,
                      status=status,
                      flags=search.flags)

    # Coarse phase
    if coarse_beats is None:
        coarse_beats = BEATS_PER_POINT * coarse_count(search.crystal_type, search.segment)
    beats = delivered_fill(lambda count: basis.coarse_points(search.crystal_type, search.segment, count),
                           coarse_beats)
    if not coarse_fill_ok(len(beats)):
        return finish(STATUS_FILL_ERROR)
    coarse, _ = search_phase(search.samples, bank_points(beats), weights)
    if coarse is None:
        return finish(STATUS_NO_POINT)

    # Fine phase
    centre = (coarse.x, coarse.y, coarse.z)
    if fine_beats is None:
        fine_beats = FINE_BEATS
    beats = delivered_fill(lambda count: basis.fine_points(search.crystal_type, search.segment, centre, count),
                           fine_beats)
    if not fine_fill_ok(len(beats)):
        return finish(STATUS_FILL_ERROR)
    fine, score = search_phase(search.samples, bank_points(beats), weights)
    if fine is None:
        return finish(STATUS_NO_POINT)
    return finish(STATUS_OK, fine, score)


def locate(event, config, basis=None):
    """Results of one event, in the order of its hit segments."""
    return [run_search(search, config.weights, basis) for search in prepare_searches(event, config)]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    count = values[0]
    if len(values) - 1 != count:
        raise ValueError(f"{path}: header gives {count} lines, file has {len(values) - 1}")
    return values[1:]


def events_from_beats(lines):
    events = []
    current = []
    for line in lines:
        current.append(line & ((1 << 128) - 1))
        if (line >> 128) & 1:
            events.append(current)
            current = []
    if current:
        raise ValueError("the last event has no event_last")
    return events


def config_from_writes(writes):
    config = Config()
    for write in writes:
        config.write(write >> 32, write & 0xFFFFFFFF)
    return config


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on a case.")
    parser.add_argument("events", help="NAME.events.hex")
    parser.add_argument("--config", help="NAME.config.hex")
    parser.add_argument("--searches", action="store_true", help="also print the search beats")
    arguments = parser.parse_args(argv)

    config = Config()
    if arguments.config:
        config = config_from_writes(read_hex(arguments.config))

    for beats in events_from_beats(read_hex(arguments.events)):
        event = parse_event(beats)
        for search in prepare_searches(event, config):
            if arguments.searches:
                for beat in search.beats():
                    print(f"search {beat:032x}")
            result = run_search(search, config.weights)
            print(f"{result.pack():032x}  tag {result.tag:04x} segment {result.segment:2d} "
                  f"point ({result.x:2d},{result.y:2d},{result.z:2d}) "
                  f"score {result.score} status {result.status} flags {result.flags}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import dataclasses

# NUMBER FORMATS
MV_BITS = 18
MV_MIN = -(1 << (MV_BITS - 1))
MV_MAX = (1 << (MV_BITS - 1)) - 1
SAMPLE_BITS = 10
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1


def clip18(value):
    return max(MV_MIN, min(MV_MAX, value))


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


# BASES AND CU
L0_ONLY = 1
L1_ONLY = 2
BI = 3
ABOVE = 0
LEFT = 1


@dataclasses.dataclass(frozen=True)
class Base:
    direction: int                  # descriptor code, 0 is taken as L0 only
    l0: tuple = (0, 0)
    l1: tuple = (0, 0)

    @property
    def prediction(self):
        return L0_ONLY if self.direction == 0 else self.direction

    @property
    def lists(self):
        return {L0_ONLY: (0,), L1_ONLY: (1,), BI: (0, 1)}[self.prediction]

    @property
    def bi(self):
        return self.prediction == BI

    def vector(self, lst):
        return self.l0 if lst == 0 else self.l1


@dataclasses.dataclass(frozen=True)
class Cu:
    bases: tuple
    x8: int = 0
    y8: int = 0
    wcode: int = 1
    hcode: int = 1
    av_a: int = 1
    av_l: int = 1
    index: int = 0

    @property
    def x(self):
        return 8 * self.x8

    @property
    def y(self):
        return 8 * self.y8

    @property
    def width(self):
        return 8 << self.wcode

    @property
    def height(self):
        return 8 << self.hcode

    @property
    def above_size(self):
        return 8 if self.width == 8 else 16

    @property
    def left_size(self):
        return 8 if self.height == 8 else 16

    @property
    def class_b(self):
        return any(base.bi for base in self.bases)

    @property
    def uni16(self):
        return not self.class_b and self.width == 16 and self.height == 16

    def check(self):
        if not 0 <= self.wcode <= 4 or not 0 <= self.hcode <= 4:
            raise ValueError("size code out of range")
        if self.y + self.height > 128 or self.x + self.width > 8192:
            raise ValueError("CU outside its CTU row or the picture")


# DESCRIPTOR
BASE_OFFSETS = (0, 74)
DESCRIPTOR_BITS = 200


def pack_descriptor(cu):
    word = 0
    for base, at in zip(cu.bases, BASE_OFFSETS):
        word |= base.direction << at
        word |= unsigned(base.l0[0], MV_BITS) << (at + 2)
        word |= unsigned(base.l0[1], MV_BITS) << (at + 20)
        word |= unsigned(base.l1[0], MV_BITS) << (at + 38)
        word |= unsigned(base.l1[1], MV_BITS) << (at + 56)
    word |= cu.x8 << 148
    word |= cu.y8 << 158
    word |= cu.wcode << 162
    word |= cu.hcode << 165
    word |= cu.av_a << 168
    word |= cu.av_l << 169
    word |= cu.index << 170
    return word


def unpack_descriptor(word):
    bases = []
    for at in BASE_OFFSETS:
        l0 = (signed(field(word, at + 2, 18), 18), signed(field(word, at + 20, 18), 18))
        l1 = (signed(field(word, at + 38, 18), 18), signed(field(word, at + 56, 18), 18))
        bases.append(Base(field(word, at, 2), l0, l1))
    return Cu(tuple(bases),
              x8=field(word, 148, 10),
              y8=field(word, 158, 4),
              wcode=field(word, 162, 3),
              hcode=field(word, 165, 3),
              av_a=field(word, 168, 1),
              av_l=field(word, 169, 1),
              index=field(word, 170, 6))


# CANDIDATES
DIRECTIONS = ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, -1), (1, -1), (-1, 1))


@dataclasses.dataclass(frozen=True)
class Candidate:
    index: int
    base: int
    prediction: int
    l0: tuple
    l1: tuple

    @property
    def lists(self):
        return {L0_ONLY: (0,), L1_ONLY: (1,), BI: (0, 1)}[self.prediction]

    def vector(self, lst):
        return self.l0 if lst == 0 else self.l1


def offset(c):
    sx, sy = DIRECTIONS[(c >> 2) & 7]
    magnitude = 4 << (c & 3)
    return sx * magnitude, sy * magnitude


def expand(bases, c):
    base = bases[c >> 5]
    ox, oy = offset(c)
    l0 = None
    l1 = None
    if base.prediction in (L0_ONLY, BI):
        l0 = (clip18(base.l0[0] + ox), clip18(base.l0[1] + oy))
    if base.prediction == L1_ONLY:
        l1 = (clip18(base.l1[0] + ox), clip18(base.l1[1] + oy))
    if base.prediction == BI:
        l1 = (clip18(base.l1[0] - ox), clip18(base.l1[1] - oy))
    return Candidate(c, c >> 5, base.prediction, l0, l1)


# INTERPOLATION
def interpolate(a, b, c, d, fx, fy):
    return ((16 - fx) * (16 - fy) * a + fx * (16 - fy) * b
            + (16 - fx) * fy * c + fx * fy * d + 128) >> 8


def average(pred0, pred1):
    return (pred0 + pred1 + 1) >> 1


def picture_sample(picture, px, py, vector):
    ax = px + (vector[0] >> 4)
    ay = py + (vector[1] >> 4)
    return interpolate(picture(ax, ay), picture(ax + 1, ay),
                       picture(ax, ay + 1), picture(ax + 1, ay + 1),
                       vector[0] & 15, vector[1] & 15)


# LINE BUFFER AND EDGE STORE
LINE_BUFFER = 0
EDGE_STORE = 1
LINE_WORD = 12
EDGE_WORD = 16
LINE_COLUMNS = 9216
EDGE_ROWS = 128
TEMPLATE_SPAN = 16


@dataclasses.dataclass(frozen=True)
class RecBeat:
    target: int
    position: int
    samples: tuple


def pack_rec(beat):
    word = 0
    for i, sample in enumerate(beat.samples):
        word |= sample << (SAMPLE_BITS * i)
    word |= beat.position << 120
    word |= len(beat.samples) << 134
    word |= beat.target << 138
    return word


def unpack_rec(word):
    count = field(word, 134, 4)
    samples = tuple(field(word, SAMPLE_BITS * i, SAMPLE_BITS) for i in range(count))
    return RecBeat(field(word, 138, 1), field(word, 120, 14), samples)


def rec_beats(target, position, samples):
    # Split a reconstructed row or column at memory words, twelve samples a beat at most.
    word = LINE_WORD if target == LINE_BUFFER else EDGE_WORD
    beats = []
    done = 0
    while done < len(samples):
        start = position + done
        count = min(len(samples) - done, word - start % word, 12)
        beats.append(RecBeat(target, start, tuple(samples[done:done + count])))
        done += count
    return beats


class Frontier:
    def __init__(self):
        self.line = [None] * LINE_COLUMNS
        self.edge = [None] * EDGE_ROWS

    def write(self, beat):
        count = len(beat.samples)
        if not 1 <= count <= 12:
            raise ValueError("rec beat count out of range")
        if beat.target == LINE_BUFFER:
            memory, word = self.line, LINE_WORD
        else:
            memory, word = self.edge, EDGE_WORD
        if beat.position % word + count > word or beat.position + count > len(memory):
            raise ValueError(f"rec beat crosses a word at {beat.position}")
        for i, sample in enumerate(beat.samples):
            memory[beat.position + i] = sample

    def read_positions(self, cu):
        above = [(LINE_BUFFER, cu.x + i) for i in range(TEMPLATE_SPAN)]
        left = [(EDGE_STORE, cu.y + i) for i in range(TEMPLATE_SPAN) if cu.y + i < EDGE_ROWS]
        return above + left

    def unwritten(self, cu):
        memories = (self.line, self.edge)
        return [(target, position) for target, position in self.read_positions(cu)
                if memories[target][position] is None]

    def template(self, cu):
        above = self.line[cu.x:cu.x + cu.above_size]
        left = self.edge[cu.y:cu.y + cu.left_size]
        return above, left


# REFERENCE WINDOWS
WINDOW_LINES = 6
WINDOW_SPAN = 21
LINE_SAMPLES = 24
WINDOW_PAIRS = 3


def anchor(vector):
    return vector[0] >> 4, vector[1] >> 4


def fetch_window(picture, x, y, vector):
    ix, iy = anchor(vector)
    above = [[picture(x + ix - 2 + s, y - 1 + iy - 2 + j) if s < WINDOW_SPAN else 0
              for s in range(LINE_SAMPLES)] for j in range(WINDOW_LINES)]
    left = [[picture(x - 1 + ix - 2 + j, y + iy - 2 + s) if s < WINDOW_SPAN else 0
             for s in range(LINE_SAMPLES)] for j in range(WINDOW_LINES)]
    return above, left


@dataclasses.dataclass(frozen=True)
class WindowBeat:
    slot: int
    base: int
    lst: int
    region: int
    pair: int
    word: int
    last: int
    even: tuple
    odd: tuple


def window_beats(window, slot, base, lst):
    beats = []
    for region in (ABOVE, LEFT):
        for pair in range(WINDOW_PAIRS):
            for word in range(2):
                span = slice(LINE_WORD * word, LINE_WORD * (word + 1))
                beats.append(WindowBeat(slot, base, lst, region, pair, word, 0,
                                        tuple(window[region][2 * pair][span]),
                                        tuple(window[region][2 * pair + 1][span])))
    return beats


def pack_window_beat(beat):
    word = 0
    for i, sample in enumerate(beat.even):
        word |= sample << (SAMPLE_BITS * i)
    for i, sample in enumerate(beat.odd):
        word |= sample << (120 + SAMPLE_BITS * i)
    word |= beat.slot << 240
    word |= beat.base << 243
    word |= beat.lst << 244
    word |= beat.region << 245
    word |= beat.pair << 246
    word |= beat.word << 248
    word |= beat.last << 249
    return word


def unpack_window_beat(word):
    even = tuple(field(word, SAMPLE_BITS * i, SAMPLE_BITS) for i in range(12))
    odd = tuple(field(word, 120 + SAMPLE_BITS * i, SAMPLE_BITS) for i in range(12))
    return WindowBeat(field(word, 240, 3), field(word, 243, 1), field(word, 244, 1),
                      field(word, 245, 1), field(word, 246, 2), field(word, 248, 1),
                      field(word, 249, 1), even, odd)


def assemble_windows(beats):
    windows = {}
    for beat in beats:
        window = windows.setdefault((beat.base, beat.lst),
                                    ([[None] * LINE_SAMPLES for _ in range(WINDOW_LINES)],
                                     [[None] * LINE_SAMPLES for _ in range(WINDOW_LINES)]))
        span = slice(LINE_WORD * beat.word, LINE_WORD * (beat.word + 1))
        window[beat.region][2 * beat.pair][span] = beat.even
        window[beat.region][2 * beat.pair + 1][span] = beat.odd
    return windows


def window_sample(window, window_anchor, vector, region, i):
    ix, iy = window_anchor
    dx = (vector[0] >> 4) - ix
    dy = (vector[1] >> 4) - iy
    fx = vector[0] & 15
    fy = vector[1] & 15
    if not (-2 <= dx <= 2 and -2 <= dy <= 2):
        raise ValueError(f"candidate reads outside its window ({dx}, {dy})")
    if region == ABOVE:
        upper = window[ABOVE][dy + 2]
        lower = window[ABOVE][dy + 3]
        s = i + dx + 2
        return interpolate(upper[s], upper[s + 1], lower[s], lower[s + 1], fx, fy)

    # The left region is transposed, so fy weights along a line and fx across lines.
    near = window[LEFT][dx + 2]
    far = window[LEFT][dx + 3]
    s = i + dy + 2
    return interpolate(near[s], far[s], near[s + 1], far[s + 1], fx, fy)


# COSTS
def sides_in_use(cu, config):
    return bool(cu.av_a and config & 1), bool(cu.av_l and config & 2)


def template_positions(cu, config):
    above_on, left_on = sides_in_use(cu, config)
    positions = []
    if above_on:
        positions += [(ABOVE, i) for i in range(cu.above_size)]
    if left_on:
        positions += [(LEFT, i) for i in range(cu.left_size)]
    return positions


def window_predictor(cu, windows):
    def predict(candidate, lst, region, i):
        base = cu.bases[candidate.base]
        window = windows[(candidate.base, lst)]
        return window_sample(window, anchor(base.vector(lst)), candidate.vector(lst), region, i)
    return predict


def picture_predictor(cu, pictures, row_origin):
    y = row_origin + cu.y

    def predict(candidate, lst, region, i):
        px, py = (cu.x + i, y - 1) if region == ABOVE else (cu.x - 1, y + i)
        return picture_sample(pictures[(candidate.base, lst)], px, py, candidate.vector(lst))
    return predict


def candidate_costs(cu, config, template, predict):
    positions = template_positions(cu, config)
    costs = []
    for c in range(64):
        candidate = expand(cu.bases, c)
        total = 0
        for region, i in positions:
            preds = [predict(candidate, lst, region, i) for lst in candidate.lists]
            pred = preds[0] if len(preds) == 1 else average(preds[0], preds[1])
            sample = template[region][i]
            if sample is None:
                raise ValueError(f"template sample {region}/{i} was never written")
            total += abs(pred - sample)
        costs.append(total)
    return costs


# SORT AND SELECTION
def sort_order(costs):
    return sorted(range(64), key=lambda c: (costs[c], c))


def select(cu, costs):
    return expand(cu.bases, sort_order(costs)[cu.index])


# RESULT
RESULT_BITS = 80


def pack_result(candidate):
    l0 = candidate.l0 or (0, 0)
    l1 = candidate.l1 or (0, 0)
    word = candidate.prediction
    word |= unsigned(l0[0], MV_BITS) << 2
    word |= unsigned(l0[1], MV_BITS) << 20
    word |= unsigned(l1[0], MV_BITS) << 38
    word |= unsigned(l1[1], MV_BITS) << 56
    word |= candidate.base << 74
    word |= (candidate.index & 31) << 75
    return word


def unpack_result(word):
    prediction = field(word, 0, 2)
    l0 = (signed(field(word, 2, 18), 18), signed(field(word, 20, 18), 18))
    l1 = (signed(field(word, 38, 18), 18), signed(field(word, 56, 18), 18))
    base = field(word, 74, 1)
    return Candidate(32 * base + field(word, 75, 5), base, prediction, l0, l1)


# BLOCK
def check_windows(cu, windows):
    wanted = {(b, lst) for b, base in enumerate(cu.bases) for lst in base.lists}
    if set(windows) != wanted:
        raise ValueError(f"windows {sorted(windows)} against {sorted(wanted)}")
    for window in windows.values():
        if any(sample is None for region in window for line in region for sample in line):
            raise ValueError("window not fully written")


def run_cu(descriptor, config, frontier, beats):
    cu = unpack_descriptor(descriptor)
    windows = assemble_windows(beats)
    check_windows(cu, windows)
    template = frontier.template(cu)
    costs = candidate_costs(cu, config, template, window_predictor(cu, windows))
    return pack_result(select(cu, costs)), costs

import argparse
import bisect
import collections
import functools
import itertools
import random
import sys
import time

import armc_model as model

# SIZES
CANDIDATES = 64
SLOTS = 5
RESULT_CREDITS = 3
FRAME_U = 4
FRAME_B = 8
WINDOW_BEATS = 12
SPEC_PAIRS = (((5, 4), (7, 6), (3, 2), (1, 0)),
              ((1, 0), (3, 2), (5, 4), (7, 6)))

# STEP LENGTHS
ISSUE = 2                       # acceptance to issue of candidate 0 at stagger 0
LANE_STAGES = 4                 # last chunk to cost at the lane output
TRANSPORT = 2                   # lane output to insertion
SELECTION = 1                   # last insertion to selection
REGENERATION = 3                # selection to res_valid
TEMPLATE_LOAD = 5               # broadcast register loaded at the end of a + 5
RELEASE_MARGIN = 5

# The fill pipeline and the resident report are left to the design. These are the
# values assumed here; a sweep in the report shows where the fill pipeline sets the rate.
FILL_DELAY = 2                  # beat accepted to its words writable in a lane queue
RESIDENT_DELAY = 2              # last word written to resident as seen by acceptance


def frame(class_b):
    return FRAME_B if class_b else FRAME_U


# Six lanes leave a class U CU only 20 cycles without a window beat. Four words
# a queue do not cover that once windows and descriptors start together.
def queue_words_at(lanes):
    return 6 if lanes > 5 else 4


# LANE TABLE
def spec_sequence(pairs=SPEC_PAIRS):
    order = []
    for base, base_pairs in enumerate(pairs):
        for first, second in base_pairs:
            order += [32 * base + 4 * first + k for k in (3, 2, 1, 0)]
            order += [32 * base + 4 * second + k for k in (0, 1, 2, 3)]
    return order


# With an even lane count each base takes half of the long runs and half of the
# short ones, so that no lane takes the window writes of both bases.
def deal_order(counts):
    lanes = len(counts)
    if lanes % 2:
        return list(range(lanes))
    long_lanes = [lane for lane in range(lanes) if counts[lane] == max(counts)]
    short_lanes = [lane for lane in range(lanes) if counts[lane] < max(counts)]
    long_half = len(long_lanes) // 2
    short_half = len(short_lanes) // 2
    return (long_lanes[:long_half] + short_lanes[:short_half]
            + long_lanes[long_half:] + short_lanes[short_half:])


class LaneTable:
    def __init__(self, lanes, pairs=SPEC_PAIRS, stagger=None):
        self.lanes = lanes
        self.order = spec_sequence(pairs)
        self.n0 = -(-CANDIDATES // lanes)
        extra = CANDIDATES % lanes
        self.counts = [self.n0 if extra == 0 or lane < extra else CANDIDATES // lanes
                       for lane in range(lanes)]
        self.runs = [[] for _ in range(lanes)]
        start = 0
        for lane in deal_order(self.counts):
            self.runs[lane] = self.order[start:start + self.counts[lane]]
            start += self.counts[lane]
        self.stagger = [stagger(lane) if stagger else lane >> 1 for lane in range(lanes)]
        self.served = [[any(c >> 5 == base for c in run) for base in (0, 1)] for run in self.runs]

    def serves(self, lane, base):
        return self.served[lane][base]

    def targets(self, base):
        return [lane for lane in range(self.lanes) if self.serves(lane, base)]

    def gap(self, previous_b, next_b, extra_frame=True):
        if previous_b == next_b or not extra_frame:
            return self.n0 * frame(previous_b)
        return (self.n0 + 1) * frame(previous_b)

    def release(self, class_b):
        return (self.n0 + 1) * frame(class_b) + RELEASE_MARGIN

    def last_insertion(self, class_b):
        p = frame(class_b)
        return max(ISSUE + 1 + self.stagger[lane] + count * p + p - 1 + LANE_STAGES + TRANSPORT
                   for lane, count in enumerate(self.counts))

    def latency(self, class_b):
        return self.last_insertion(class_b) + SELECTION + REGENERATION


# LANE FRAMES
# Read cycles within the load frame of a candidate, word 0 then word 1. In class B the
# left L1 pair of a candidate is read in the first two cycles of its own compute frame.
READ_OFFSET = {
    False: ((model.ABOVE, 0, 0), (model.LEFT, 0, 2)),
    True: ((model.ABOVE, 0, 2), (model.ABOVE, 1, 4), (model.LEFT, 0, 6), (model.LEFT, 1, 8)),
}
CHUNKS = {
    False: ((model.ABOVE, 0, 0), (model.ABOVE, 1, 0), (model.LEFT, 0, 0), (model.LEFT, 1, 0)),
    True: ((model.ABOVE, 0, 0), (model.ABOVE, 0, 1), (model.ABOVE, 1, 0), (model.ABOVE, 1, 1),
           (model.LEFT, 0, 0), (model.LEFT, 0, 1), (model.LEFT, 1, 0), (model.LEFT, 1, 1)),
}


def pair_lines(row):
    return row + (row & 1), row + 1 - (row & 1)


@functools.lru_cache(maxsize=None)
def chunk_words(chunk, offset):
    first = 8 * chunk + offset + 2
    return tuple(sorted({s // model.LINE_WORD for s in range(first, first + 9)}))


def relative_offsets(cu, candidate, lst):
    ix, iy = model.anchor(cu.bases[candidate.base].vector(lst))
    vx, vy = candidate.vector(lst)
    return (vx >> 4) - ix, (vy >> 4) - iy


class LaneCu:
    def __init__(self):
        self.reads = []         # (cycle, macro, slot, base, register)
        self.loads = []         # (end cycle, register, macro, word, tag)
        self.uses = []          # (cycle, register, macro, word, tag)
        self.costs = []         # (cycle at the lane output, candidate)
        self.frames = []        # (first cycle, last cycle) of load and compute frames
        self.first_chunk = None
        self.last_chunk = None


def lane_cu(table, lane, cu, slot, accept, tags, detail=True):
    class_b = cu.class_b
    p = frame(class_b)
    result = LaneCu()
    for k, c in enumerate(table.runs[lane]):
        candidate = model.expand(cu.bases, c)
        passes = candidate.lists
        offsets = [relative_offsets(cu, candidate, lst) for lst in passes]
        load_frame = accept + ISSUE + 1 + table.stagger[lane] + k * p
        compute = load_frame + p

        # PAIR LOADS
        for region, pass_index, read_offset in READ_OFFSET[class_b]:
            if pass_index >= len(passes):
                continue
            lst = passes[pass_index]
            dx, dy = offsets[pass_index]
            lines = pair_lines((dy if region == model.ABOVE else dx) + 2)
            register = (region, pass_index)
            held = tags.setdefault(register, [None, None])
            for macro in (0, 1):
                tag = (slot, c >> 5, lst, region, lines[macro])
                if held[macro] == tag:
                    continue
                held[macro] = tag
                for word in (0, 1):
                    cycle = load_frame + read_offset + word
                    result.reads.append((cycle, macro, slot, c >> 5, register))
                    if detail:
                        result.loads.append((cycle + 1, register, macro, word, tag))

        # CHUNKS
        if detail:
            for position, (region, chunk, pass_index) in enumerate(CHUNKS[class_b]):
                if pass_index >= len(passes):
                    continue
                lst = passes[pass_index]
                dx, dy = offsets[pass_index]
                across, along = (dy, dx) if region == model.ABOVE else (dx, dy)
                lines = pair_lines(across + 2)
                for macro in (0, 1):
                    tag = (slot, c >> 5, lst, region, lines[macro])
                    for word in chunk_words(chunk, along):
                        result.uses.append((compute + position, (region, pass_index), macro, word, tag))
            result.frames.append((load_frame, compute + p - 1))
            if k == 0:
                result.first_chunk = compute
            result.last_chunk = compute + p - 1
        result.costs.append((compute + p - 1 + LANE_STAGES, c))
    return result


def segment_reads(table, lane, cu):
    counts = [[0, 0], [0, 0]]
    for _, macro, _, base, _ in lane_cu(table, lane, cu, 0, 0, {}, detail=False).reads:
        counts[base][macro] += 1
    return counts


def window_words(table, lane, cu):
    return sum(WINDOW_BEATS * len(base.lists) for b, base in enumerate(cu.bases)
               if table.serves(lane, b))


# STREAM SIMULATION
class Stream:
    def __init__(self, table, cus, fill_delay=FILL_DELAY, resident_delay=RESIDENT_DELAY,
                 credit_scope="every", extra_frame=True, queue_words=None, delays=None):
        self.table = table
        self.cus = cus
        self.queue_words = queue_words or queue_words_at(table.lanes)
        self.delays = delays or [0] * len(cus)
        self.overlaps = 0
        self.max_keys = 0
        self.inserted = collections.Counter()
        self.last_insert = {}
        self.fill_delay = fill_delay
        self.resident_delay = resident_delay
        self.credit_scope = credit_scope
        self.extra_frame = extra_frame
        self.errors = []
        self.beats = []
        for n, cu in enumerate(cus):
            for b, base in enumerate(cu.bases):
                for lst in base.lists:
                    for _ in range(WINDOW_BEATS):
                        self.beats.append((n, b, tuple(table.targets(b))))
        self.last_beat = {}
        for index, (n, _, _) in enumerate(self.beats):
            self.last_beat[n] = index

    def error(self, text):
        if len(self.errors) < 20:
            self.errors.append(text)

    def run(self):
        table = self.table
        lanes = table.lanes
        reads = [[{}, {}] for _ in range(lanes)]
        queues = [[collections.deque(), collections.deque()] for _ in range(lanes)]
        tags = [{} for _ in range(lanes)]
        slot_state = ["free"] * SLOTS
        outstanding = [0] * SLOTS
        resident_from = [None] * SLOTS
        release_at = {}
        result_at = {}
        insertions = collections.defaultdict(list)
        lane_runs = collections.defaultdict(list)
        self.accepts = []
        self.results = []
        self.busy = [[[] for _ in range(2)] for _ in range(lanes)]
        self.max_queue = 0
        credits = RESULT_CREDITS
        next_cu = 0
        next_beat = 0
        fill_slot = 0
        consume_slot = 0
        last_accept = None
        last_class = None
        desc_ready = False
        win_ready = False
        limit = 400 + sum(300 * frame(cu.class_b) for cu in self.cus) + sum(self.delays)
        t = 0
        while next_cu < len(self.cus) or len(self.results) < len(self.cus):
            if t > limit:
                self.error(f"stream stalled at cycle {t} with {next_cu} CUs accepted")
                break

            # ACCEPTANCE
            accepted = False
            desc_valid = (next_cu < len(self.cus)
                          and t >= (last_accept or 0) + self.delays[next_cu])
            if desc_valid and desc_ready:
                cu = self.cus[next_cu]
                slot = next_cu % SLOTS
                if slot != consume_slot or slot_state[slot] != "resident":
                    self.error(f"CU {next_cu} accepted without a resident window")
                slot_state[slot] = "used"
                consume_slot = (consume_slot + 1) % SLOTS
                credits -= 1
                release_at.setdefault(t + table.release(cu.class_b), []).append(slot)
                for lane in range(lanes):
                    run = lane_cu(table, lane, cu, slot, t, tags[lane])
                    lane_runs[lane].append((next_cu, t, run))
                    for cycle, macro, read_slot, _, _ in run.reads:
                        if cycle in reads[lane][macro]:
                            self.error(f"lane {lane} macro {macro} read twice in cycle {cycle}")
                        reads[lane][macro][cycle] = read_slot
                    for cycle, c in run.costs:
                        insertions[cycle + TRANSPORT].append((lane, next_cu, c))
                self.accepts.append(t)
                last_accept = t
                last_class = cu.class_b
                accepted = True
                next_cu += 1

            # WINDOW BEAT
            if next_beat < len(self.beats) and win_ready:
                n, base, targets = self.beats[next_beat]
                slot = n % SLOTS
                if slot != fill_slot or slot_state[slot] not in ("free", "filling"):
                    self.error(f"beat of CU {n} accepted into slot {slot} in state {slot_state[slot]}")
                slot_state[slot] = "filling"
                for lane in targets:
                    for macro in (0, 1):
                        queues[lane][macro].append((t + self.fill_delay, slot))
                        self.max_queue = max(self.max_queue, len(queues[lane][macro]))
                        if len(queues[lane][macro]) > self.queue_words:
                            self.error(f"lane {lane} macro {macro} queue overflow in cycle {t}")
                        outstanding[slot] += 1
                if self.last_beat[n] == next_beat:
                    slot_state[slot] = "written"
                    fill_slot = (fill_slot + 1) % SLOTS
                next_beat += 1

            # MACRO PORTS
            for lane in range(lanes):
                for macro in (0, 1):
                    read_slot = reads[lane][macro].pop(t, None)
                    if read_slot is not None:
                        if slot_state[read_slot] != "used":
                            self.error(f"lane {lane} reads slot {read_slot} in state "
                                       f"{slot_state[read_slot]} in cycle {t}")
                        self.busy[lane][macro].append(t)
                        continue
                    queue = queues[lane][macro]
                    if queue and queue[0][0] <= t:
                        _, slot = queue.popleft()
                        if slot_state[slot] not in ("filling", "written"):
                            self.error(f"write into slot {slot} in state {slot_state[slot]}")
                        outstanding[slot] -= 1
                        self.busy[lane][macro].append(t)

            # RESULTS
            credits_seen = credits
            if t in result_at:
                self.results.append(t)
                credits += 1
            if t in insertions:
                self.check_insertions(t, insertions.pop(t), result_at)

            # SLOT STATES
            for slot in release_at.pop(t, ()):
                slot_state[slot] = "free"
            for slot in range(SLOTS):
                if slot_state[slot] == "written" and outstanding[slot] == 0:
                    slot_state[slot] = "resident"
                    resident_from[slot] = t + self.resident_delay

            # READY REGISTERS
            desc_ready = False
            if not accepted and credits_seen > 0:
                resident = (slot_state[consume_slot] == "resident"
                            and resident_from[consume_slot] <= t)
                if desc_valid and not accepted:
                    waiting_b = self.cus[next_cu].class_b
                else:
                    waiting_b = not last_class
                in_time = (last_accept is None or
                           t + 1 >= last_accept + table.gap(last_class, waiting_b, self.extra_frame))
                desc_ready = resident and in_time
            if self.credit_scope == "every":
                watched = range(lanes)
            else:
                watched = self.beats[next_beat][2] if next_beat < len(self.beats) else ()
            room = all(len(queues[lane][macro]) < self.queue_words
                       for lane in watched for macro in (0, 1))
            win_ready = room and slot_state[fill_slot] in ("free", "filling")
            t += 1

        self.check_registers(lane_runs)
        self.check_templates(lane_runs)
        return self

    # SORTER
    def check_insertions(self, t, keys, result_at):
        if len(keys) > 2:
            self.error(f"{len(keys)} costs reach the sorter in cycle {t}")
        for parity in (0, 1):
            if len([1 for lane, _, _ in keys if lane % 2 == parity]) > 1:
                self.error(f"two costs on the {'odd' if parity else 'even'} port in cycle {t}")
        cus = sorted({n for _, n, _ in keys})
        if len(cus) > 1:
            self.error(f"costs of two CUs reach the sorter in cycle {t}")
        self.max_keys = max(self.max_keys, len(keys))
        for n in cus:
            if n > 0 and (self.inserted[n - 1] != CANDIDATES or self.last_insert[n - 1] >= t):
                self.error(f"CU {n} inserts in cycle {t} before CU {n - 1} has all its costs")
            self.last_insert[n] = t
            self.inserted[n] += len([1 for _, m, _ in keys if m == n])
            if self.inserted[n] == CANDIDATES:
                result_at[t + SELECTION + REGENERATION] = n

    # PAIR REGISTERS
    def check_registers(self, lane_runs):
        for lane, runs in lane_runs.items():
            loads = collections.defaultdict(list)
            uses = []
            for _, _, run in runs:
                for end, register, macro, word, tag in run.loads:
                    loads[(register, macro, word)].append((end, tag))
                uses += run.uses
            ends = {}
            for key in loads:
                loads[key].sort(key=lambda item: item[0])
                ends[key] = [end for end, _ in loads[key]]
            for cycle, register, macro, word, tag in uses:
                key = (register, macro, word)
                position = bisect.bisect_right(ends.get(key, []), cycle - 1)
                held = loads[key][position - 1][1] if position else None
                if held != tag:
                    self.error(f"lane {lane} cycle {cycle} register {register} macro {macro} "
                               f"word {word} holds {held}, chunk needs {tag}")
                    return

    # TEMPLATE BROADCAST AND FRAMES
    def check_templates(self, lane_runs):
        for lane, runs in lane_runs.items():
            for index, (n, accept, run) in enumerate(runs):
                copy = run.first_chunk + 1
                if copy <= accept + TEMPLATE_LOAD:
                    self.error(f"lane {lane} copies the template of CU {n} before it is loaded")
                if index + 1 < len(runs) and copy > runs[index + 1][1] + TEMPLATE_LOAD:
                    self.error(f"lane {lane} copies the template of CU {n} after it is replaced")
                if index == 0:
                    continue
                previous, _, previous_run = runs[index - 1]
                if previous_run.last_chunk + 2 > copy:
                    self.error(f"lane {lane} replaces the template under CU {previous}")

                # A same-class CU that comes a few cycles late loads during the last
                # compute frame of the one before; the register and port checks cover it.
                p = frame(self.cus[n].class_b)
                load_start = run.frames[0][0]
                previous_end = previous_run.frames[-1][1]
                if load_start <= previous_end:
                    if self.cus[previous].class_b != self.cus[n].class_b:
                        self.error(f"lane {lane} load frame of CU {n} overlaps CU {previous} "
                                   f"of the other class")
                    elif load_start + p - 1 != previous_end:
                        self.overlaps += 1

    # FIGURES
    def intervals(self):
        return [b - a for a, b in zip(self.accepts, self.accepts[1:])]

    def latencies(self):
        return [r - a for a, r in zip(self.accepts, sorted(self.results))]

    def busy_per_interval(self, start):
        worst = [[0, 0] for _ in range(self.table.lanes)]
        for n in range(start, len(self.accepts) - 1):
            low, high = self.accepts[n], self.accepts[n + 1]
            for lane in range(self.table.lanes):
                for macro in (0, 1):
                    count = len([1 for c in self.busy[lane][macro] if low <= c < high])
                    worst[lane][macro] = max(worst[lane][macro], count)
        return worst


# STREAMS
INTEGER_PART = (37, -21)


def component(fraction, axis):
    return 16 * INTEGER_PART[axis] + fraction


def uni_base(fx, fy, lst=0):
    vector = (component(fx, 0), component(fy, 1))
    if lst == 0:
        return model.Base(model.L0_ONLY, vector, (0, 0))
    return model.Base(model.L1_ONLY, (0, 0), vector)


def bi_base(fx0, fy0, fx1, fy1):
    return model.Base(model.BI, (component(fx0, 0), component(fy0, 1)),
                      (component(fx1, 0) - 64, component(fy1, 1) + 48))


def stream_cu(bases):
    return model.Cu(tuple(bases), wcode=1, hcode=1)


FRACTION_CLASSES = (0, 4, 8, 12)


def check_fraction_classes():
    offsets = sorted({model.offset(c)[0] for c in range(64)} | {model.offset(c)[1] for c in range(64)})
    for f in range(16):
        pattern = [(f + o) >> 4 for o in offsets]
        representative = [((f & 12) + o) >> 4 for o in offsets]
        if pattern != representative:
            return False
    return True


def clip_components():
    offsets = sorted({model.offset(c)[0] for c in range(64)})
    values = [16 * 37 + f for f in range(16)]
    values += [model.MV_MAX - e for e in range(48)] + [model.MV_MIN + e for e in range(48)]
    patterns = {}
    for v in values:
        key = tuple((model.clip18(v + o) >> 4) - (v >> 4) for o in offsets)
        patterns.setdefault(key, v)
    return sorted(patterns.values())


# PER-LANE OCCUPANCY
def uni_segments(table):
    segments = {}
    for b in (0, 1):
        for fx in range(16):
            for fy in range(16):
                bases = [uni_base(0, 0), uni_base(0, 0)]
                bases[b] = uni_base(fx, fy)
                cu = stream_cu(bases)
                for lane in range(table.lanes):
                    segments[(lane, b, (fx, fy))] = segment_reads(table, lane, cu)[b]
    return segments


def bi_segments(table):
    segments = {}
    for b in (0, 1):
        for fractions in itertools.product(FRACTION_CLASSES, repeat=4):
            bases = [bi_base(0, 0, 0, 0), bi_base(0, 0, 0, 0)]
            bases[b] = bi_base(*fractions)
            cu = stream_cu(bases)
            for lane in range(table.lanes):
                segments[(lane, b, fractions)] = segment_reads(table, lane, cu)[b]
    return segments


def worst_occupancy(table, segments, keys, words_per_base):
    # Every combination of both bases' fractions, as the sum of the two base segments of
    # the lane. The pair tags hold the base, so the segments never share a line.
    worst = []
    for lane in range(table.lanes):
        served = [b for b in (0, 1) if table.serves(lane, b)]
        words = words_per_base * len(served)
        row = []
        for macro in (0, 1):
            best = (-1, None)
            choices = [keys if b in served else [None] for b in (0, 1)]
            for key0, key1 in itertools.product(*choices):
                reads = 0
                if key0 is not None:
                    reads += segments[(lane, 0, key0)][macro]
                if key1 is not None:
                    reads += segments[(lane, 1, key1)][macro]
                if reads > best[0]:
                    best = (reads, (key0, key1))
            row.append((best[0] + words, best[0], best[1]))
        worst.append(row)
    return worst


def confirm_sums(table, segments, make_base, keys, samples, seed):
    chooser = random.Random(seed)
    for _ in range(samples):
        key0 = chooser.choice(keys)
        key1 = chooser.choice(keys)
        cu = stream_cu([make_base(*key0), make_base(*key1)])
        for lane in range(table.lanes):
            run = lane_cu(table, lane, cu, 0, 0, {}, detail=False)
            counts = [0, 0]
            for _, macro, _, _, _ in run.reads:
                counts[macro] += 1
            expected = [0, 0]
            for b, key in ((0, key0), (1, key1)):
                if table.serves(lane, b):
                    for macro in (0, 1):
                        expected[macro] += segments[(lane, b, key)][macro]
            if counts != expected:
                return False
    return True


def clip_worst(table, class_b):
    # Clipped components give other offset patterns. Each pair register follows one
    # component of one list, so the worst of a lane is the sum of the worst per register.
    values = clip_components()
    lists = (0, 1) if class_b else (0,)
    plain = bi_base(0, 0, 0, 0) if class_b else uni_base(0, 0)
    worst = []
    for lane in range(table.lanes):
        row = [0, 0]
        for b in (0, 1):
            if not table.serves(lane, b):
                continue
            for lst in lists:
                for axis, region in ((0, model.LEFT), (1, model.ABOVE)):
                    best = [0, 0]
                    for v in values:
                        vectors = [list(plain.l0), list(plain.l1)]
                        vectors[lst][axis] = v
                        base = model.Base(plain.direction, tuple(vectors[0]), tuple(vectors[1]))
                        bases = [plain, plain]
                        bases[b] = base
                        run = lane_cu(table, lane, stream_cu(bases), 0, 0, {}, detail=False)
                        counts = [0, 0]
                        for _, macro, _, read_base, register in run.reads:
                            if read_base == b and register == (region, lst):
                                counts[macro] += 1
                        best = [max(best[m], counts[m]) for m in (0, 1)]
                    row = [row[m] + best[m] for m in (0, 1)]
        words = window_words(table, lane, stream_cu([plain, plain]))
        worst.append([row[m] + words for m in (0, 1)])
    return worst


# REPORT
def run_streams(table, sets, length, **options):
    outcomes = []
    for bases in sets:
        cus = [stream_cu(bases) for _ in range(length)]
        outcomes.append((bases, Stream(table, cus, **options).run()))
    return outcomes


def summarize(outcomes, steady_from):
    errors = []
    intervals = []
    steady = []
    latencies = []
    busy = None
    for bases, stream in outcomes:
        errors += [f"{describe(bases)}: {text}" for text in stream.errors]
        intervals += stream.intervals()
        steady += stream.intervals()[steady_from:]
        latencies += stream.latencies()
        worst = stream.busy_per_interval(steady_from)
        if busy is None:
            busy = worst
        else:
            busy = [[max(a, b) for a, b in zip(r, s)] for r, s in zip(busy, worst)]
    return {"errors": errors, "intervals": intervals, "steady": steady,
            "latencies": latencies, "busy": busy,
            "max_keys": max(s.max_keys for _, s in outcomes),
            "max_queue": max(s.max_queue for _, s in outcomes)}


def describe(bases):
    parts = []
    for b, base in enumerate(bases):
        if base.bi:
            parts.append(f"base {b} bi L0 ({base.l0[0] & 15},{base.l0[1] & 15}) "
                         f"L1 ({base.l1[0] & 15},{base.l1[1] & 15})")
        else:
            vector = base.vector(base.lists[0])
            parts.append(f"base {b} L{base.lists[0]} ({vector[0] & 15},{vector[1] & 15})")
    return ", ".join(parts)


def span(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def random_cu(chooser, class_b):
    if not class_b:
        return stream_cu([uni_base(chooser.randrange(16), chooser.randrange(16), chooser.randrange(2))
                          for _ in range(2)])
    bases = [bi_base(*[chooser.randrange(16) for _ in range(4)]),
             chooser.choice([uni_base(chooser.randrange(16), chooser.randrange(16), chooser.randrange(2)),
                             bi_base(*[chooser.randrange(16) for _ in range(4)])])]
    chooser.shuffle(bases)
    return stream_cu(bases)


def class_pair_streams(table, seed, extra_frame=True):
    chooser = random.Random(seed)
    outcomes = []
    for first, second in itertools.product((False, True), repeat=2):
        cus = [random_cu(chooser, first if index % 2 == 0 else second) for index in range(12)]
        stream = Stream(table, cus, extra_frame=extra_frame).run()
        expected = [table.gap(a.class_b, b.class_b, extra_frame) for a, b in zip(cus, cus[1:])]
        outcomes.append((f"{class_name(first)}-{class_name(second)}", cus, stream, expected))
    return outcomes


def class_name(class_b):
    return "B" if class_b else "U"


def lane_summary(table):
    rows = []
    for lane in range(table.lanes):
        run = table.runs[lane]
        text = " ".join(f"{c >> 5}:{(c >> 2) & 7}.{c & 3}" for c in run)
        rows.append(f"  lane {lane}  stagger {table.stagger[lane]}  {len(run):2d} candidates  {text}")
    return rows


def step_table(table, class_b):
    p = frame(class_b)
    lane = max(range(table.lanes), key=lambda l: table.stagger[l] + table.counts[l] * p)
    s = table.stagger[lane]
    n = table.counts[lane]
    last_chunk = ISSUE + 1 + s + n * p + p - 1
    insertion = last_chunk + LANE_STAGES + TRANSPORT
    steps = [
        ("acceptance", 0, 1),
        ("descriptor register, expansion of candidate 0", 1, 1),
        (f"issue of candidate 0 (stagger {s})", ISSUE + s, 1),
        ("load frame of candidate 0", ISSUE + 1 + s, p),
        (f"compute frames of candidates 0 to {n - 1}", ISSUE + 1 + s + p, n * p),
        ("last chunk through lane stages 1 to 4", last_chunk, LANE_STAGES),
        ("lane cost output", last_chunk + LANE_STAGES, 1),
        ("transport stages 1 and 2", last_chunk + LANE_STAGES + 1, TRANSPORT),
        ("insertion of the last cost", insertion, 1),
        ("selection at the parsed index", insertion + SELECTION, 1),
        ("vector regeneration, clip and result queue", insertion + SELECTION + 1, REGENERATION - 1),
        ("res_valid high", table.latency(class_b), None),
    ]
    rows = [f"  {name:<48s} a+{start:<5d} {'' if length is None else length}".rstrip()
            for name, start, length in steps]
    return lane, rows


def heaviest(table, segments, keys):
    choice = []
    for b in (0, 1):
        choice.append(max(keys, key=lambda key: sum(segments[(lane, b, key)][macro]
                                                    for lane in range(table.lanes)
                                                    for macro in (0, 1)
                                                    if table.serves(lane, b))))
    return choice


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def out(self, text=""):
        self.lines.append(text)

    def require(self, condition, text):
        if not condition:
            self.failures.append(text)
            self.out(f"FAIL {text}")


METHOD = """\
The lane read schedule of one CU depends only on the integer offsets dx and dy of its
candidates. Offsets are multiples of 4 in 1/16 sample, so dx and dy depend only on
f >> 2 of each fraction, which is checked below for all 16 fractions.

Per-lane occupancy is counted exactly, by running the lane's issue, tags and read
cycles, for every fx, fy of each base in class U (every combination of both bases at
the shared lane) and for every fraction class of both lists of both bases in class B.
A lane's reads are the sum of its two base segments because the pair tags hold the
base; the sum is confirmed against the whole lane on random combinations.

A cycle-level simulation of the whole block then runs sustained streams: all 256
combinations of both bases' fraction classes in class U, and in class B the worst set of
every lane and macro plus random sets. It models the issue sequencer, the fixed read
cycles with line tags, the write queue of every macro (four words, six at six lanes)
with lane reads first, the win_ready credit over every lane, the five slots with the
resident rule and release, the sorter ports and CU boundary, and the result credits. It
checks that every chunk finds its lines in its pair register, that no macro is read
twice in a cycle, that no slot is read after release or written while in use, that the
sorter never takes more than two costs or mixes two CUs, and that every lane copies the
template after it is loaded and before it is replaced.

The design chooses the depth of the window fill pipeline and of the resident report.
The model assumes a word writable %d cycles after its beat is accepted and a slot seen
as resident %d cycles after its last word is written; a sweep below shows how far the
rate holds."""


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=None, help="report file, model/schedule_report.txt when committed")
    parser.add_argument("--seed", type=int, default=5, help="seed of the random fraction sets")
    parser.add_argument("--length", type=int, default=12, help="CUs in each sustained stream")
    arguments = parser.parse_args()
    started = time.time()
    report = Report()
    out = report.out
    require = report.require
    command = "python3 model/schedule.py"
    if arguments.output:
        command += f" --output {arguments.output}"
    out(f"generated by {command}")
    out("")
    table = LaneTable(5)
    steady_from = 4
    interval_u = table.n0 * FRAME_U
    interval_b = table.n0 * FRAME_B

    # METHOD
    out("METHOD")
    out("")
    out(METHOD % (FILL_DELAY, RESIDENT_DELAY))
    out("")
    require(check_fraction_classes(), "dx and dy depend on more than f >> 2")
    out(f"dx and dy depend only on f >> 2: {check_fraction_classes()}")
    out("")

    # LANE TABLE
    out(f"LANE TABLE AT {table.lanes} LANES (base:direction.distance in issue order)")
    out("")
    report.lines.extend(lane_summary(table))
    out("")

    # STEPS
    for class_b, expected in ((False, 69), (True, 125)):
        lane, rows = step_table(table, class_b)
        out(f"STEPS OF CLASS {class_name(class_b)} (lane {lane}, which finishes last)")
        out("")
        report.lines.extend(rows)
        out("")
        require(table.latency(class_b) == expected,
                f"latency of class {class_name(class_b)} is {table.latency(class_b)}, not {expected}")

    # PER-LANE OCCUPANCY
    uni = uni_segments(table)
    uni_keys = [(fx, fy) for fx in range(16) for fy in range(16)]
    uni_worst = worst_occupancy(table, uni, uni_keys, WINDOW_BEATS)
    bi = bi_segments(table)
    bi_keys = list(itertools.product(FRACTION_CLASSES, repeat=4))
    bi_worst = worst_occupancy(table, bi, bi_keys, 2 * WINDOW_BEATS)
    sums = (confirm_sums(table, uni, uni_base, uni_keys, 300, arguments.seed)
            and confirm_sums(table, bi, bi_base, bi_keys, 300, arguments.seed + 1))
    require(sums, "lane reads differ from the sum of their base segments")
    out("WORST PORT OCCUPANCY PER MACRO (reads plus window writes in one CU)")
    out("")
    out(f"Class U: {len(uni_keys)} fractions (fx, fy) a base, {len(uni_keys) ** 2} combinations "
        f"at the shared lane, both bases uni-predicted.")
    out(f"Class B: {len(bi_keys)} fraction classes (fx, fy of L0 and L1) a base, "
        f"{len(bi_keys) ** 2} combinations at the shared lane, both bases bi-predicted.")
    out(f"Segment sums confirmed on 300 random combinations of each class: {sums}")
    out("")
    out(f"  lane  macro  class U of {interval_u}     class B of {interval_b}    "
        f"worst class U fractions, base 0 / base 1")
    for lane in range(table.lanes):
        for macro, name in ((0, "even"), (1, "odd")):
            total_u, reads_u, key_u = uni_worst[lane][macro]
            total_b, reads_b, _ = bi_worst[lane][macro]
            keys = " / ".join("-" if key is None else f"({key[0]},{key[1]})" for key in key_u)
            out(f"  {lane:4d}  {name:5s}  {total_u:3d} ({reads_u:2d} reads)   "
                f"{total_b:3d} ({reads_b:2d} reads)   {keys}")
            require(total_u <= interval_u, f"lane {lane} {name} macro needs {total_u} of {interval_u}")
            require(total_b <= interval_b, f"lane {lane} {name} macro needs {total_b} of {interval_b}")
    clipped_u = clip_worst(table, False)
    clipped_b = clip_worst(table, True)
    out("")
    out(f"Clipped components give {len(clip_components())} offset patterns a component "
        f"(the 4 fraction classes among them). Worst per lane, even / odd:")
    out("")
    for lane in range(table.lanes):
        out(f"  lane {lane}  class U {clipped_u[lane][0]} / {clipped_u[lane][1]}   "
            f"class B {clipped_b[lane][0]} / {clipped_b[lane][1]}")
        for macro in (0, 1):
            require(clipped_u[lane][macro] <= interval_u, f"lane {lane} clipped class U over budget")
            require(clipped_b[lane][macro] <= interval_b, f"lane {lane} clipped class B over budget")
    out("")
    out("The lane table of the specification passes the port budget for every fraction.")
    out("")

    # SUSTAINED STREAMS
    classes = list(itertools.product(FRACTION_CLASSES, repeat=2))
    uni_sets = [[uni_base(*f0), uni_base(*f1)] for f0 in classes for f1 in classes]
    uni_result = summarize(run_streams(table, uni_sets, arguments.length), steady_from)
    bi_sets = []
    for lane in range(table.lanes):
        for macro in (0, 1):
            key0, key1 = bi_worst[lane][macro][2]
            bi_sets.append([bi_base(*(key0 or bi_keys[0])), bi_base(*(key1 or bi_keys[0]))])
    chooser = random.Random(arguments.seed)
    for _ in range(60):
        bi_sets.append([bi_base(*chooser.choice(bi_keys)), bi_base(*chooser.choice(bi_keys))])
    for _ in range(20):
        bi_sets.append(list(random_cu(chooser, True).bases))
    bi_result = summarize(run_streams(table, bi_sets, arguments.length), steady_from)
    out(f"SUSTAINED STREAMS ({arguments.length} CUs, window beats at full rate, desc_valid and res_ready high)")
    out("")
    for name, result, count, interval, latency in (
            ("class U, 16x16", uni_result, len(uni_sets), interval_u, 69),
            ("class B", bi_result, len(bi_sets), interval_b, 125)):
        busiest = max(max(row) for row in result["busy"])
        out(f"  {name}, {count} fraction sets")
        out(f"    interval from CU {steady_from} on     {span(result['steady'])} cycles "
            f"(all intervals {span(result['intervals'])})")
        out(f"    latency                   {span(result['latencies'])} cycles")
        out(f"    costs a cycle at most     {result['max_keys']}")
        out(f"    deepest write queue       {result['max_queue']} words")
        out(f"    busiest macro port        {busiest} of {interval} cycles between acceptances")
        out(f"    errors                    {len(result['errors'])}")
        for text in result["errors"][:5]:
            out(f"      {text}")
        require(not result["errors"], f"{name} streams raise errors")
        require(set(result["steady"]) == {interval}, f"{name} streams do not hold {interval}")
        require(set(result["latencies"]) == {latency}, f"{name} latency is not {latency}")
        require(result["max_keys"] <= 2, f"{name} sorter takes more than two costs")
    out("")

    # CLASS CHANGES
    out("CLASS PAIRS BACK TO BACK (12 CUs, the two classes alternating, random fractions,")
    out("uni and bi bases in class B; the first interval is left out as the windows fill)")
    out("")
    for name, cus, stream, expected in class_pair_streams(table, arguments.seed):
        match = stream.intervals()[1:] == expected[1:]
        by_class = {class_name(cu.class_b): set() for cu in cus}
        for cu, latency in zip(cus, stream.latencies()):
            by_class[class_name(cu.class_b)].add(latency)
        latencies = ", ".join(f"{key} {span(sorted(value))}" for key, value in sorted(by_class.items()))
        out(f"  {name}  intervals {span(stream.intervals()[1:]):9s} as the sequencer rule: {match}   "
            f"latency {latencies:12s} costs a cycle {stream.max_keys}   errors {len(stream.errors)}")
        for text in stream.errors[:3]:
            out(f"      {text}")
        require(match and not stream.errors, f"class pair {name} fails")
        require(by_class.get("U", {69}) == {69} and by_class.get("B", {125}) == {125},
                f"class pair {name} latency varies")
    chooser = random.Random(arguments.seed + 2)
    cus = [random_cu(chooser, chooser.random() < 0.5) for _ in range(60)]
    delays = [chooser.choice([0, 0, 50, 55, 60, 104, 106, 110, 113, 150]) for _ in cus]
    stream = Stream(table, cus, delays=delays).run()
    by_class = {}
    for cu, latency in zip(cus, stream.latencies()):
        by_class.setdefault(class_name(cu.class_b), set()).add(latency)
    latencies = ", ".join(f"{key} {span(sorted(value))}" for key, value in sorted(by_class.items()))
    out("")
    out(f"  60 CUs of random class, desc_valid raised at random times after each acceptance:")
    out(f"  latency {latencies}, costs a cycle {stream.max_keys}, errors {len(stream.errors)}, "
        f"{stream.overlaps} load frames overlap the last compute frame of the CU before")
    for text in stream.errors[:3]:
        out(f"      {text}")
    require(not stream.errors and by_class.get("U", {69}) == {69} and by_class.get("B", {125}) == {125},
            "random class stream fails")
    out("")
    out("  without the extra frame after a change of class (8 streams each, five CUs of one")
    out("  class then one of the other, windows resident ahead):")
    chooser = random.Random(arguments.seed + 4)
    for first, second in ((False, True), (True, False)):
        errors = []
        intervals = []
        for _ in range(8):
            cus = [random_cu(chooser, first) for _ in range(5)] + [random_cu(chooser, second)]
            stream = Stream(table, cus, extra_frame=False).run()
            errors += stream.errors
            intervals.append(stream.intervals()[-1])
        hazards = [text for text in errors if "of the other class" not in text]
        out(f"  {class_name(first)} then {class_name(second)}  change after {span(intervals)} cycles: "
            f"{len(errors) - len(hazards)} load frames overlap the other class, "
            f"{len(hazards)} port, register or sorter errors")
        if hazards:
            out(f"    first: {hazards[0]}")
    out("")

    # WINDOW FILL
    chooser = random.Random(arguments.seed + 3)
    probes = {
        "U": [[uni_base(*key) for key in heaviest(table, uni, uni_keys)], uni_sets[0]]
        + [uni_sets[chooser.randrange(len(uni_sets))] for _ in range(4)],
        "B": [[bi_base(*key) for key in heaviest(table, bi, bi_keys)]] + bi_sets[:2 * table.lanes + 4],
    }
    out("WINDOW FILL PIPELINE AND QUEUE DEPTH")
    out("")
    out(f"Longest steady interval over {len(probes['U'])} class U and {len(probes['B'])} class B sets "
        f"(the worst sets above and random ones), U / B.")
    out("")
    out("  fill cycles   4 words, every lane   4 words, target lanes   5 words       6 words")
    for fill_delay in (1, 2, 3, 4, 5):
        cells = []
        for words, scope in ((4, "every"), (4, "targets"), (5, "every"), (6, "every")):
            values = []
            for name in ("U", "B"):
                result = summarize(run_streams(table, probes[name], 10,
                                               fill_delay=fill_delay, credit_scope=scope,
                                               queue_words=words), steady_from)
                values.append(f"{max(result['steady'])}{'*' if result['errors'] else ''}")
                if fill_delay == FILL_DELAY and words == queue_words_at(table.lanes) and scope == "every":
                    require(not result["errors"], f"window fill at {fill_delay} cycles raises errors")
            cells.append(" / ".join(values))
        out(f"  {fill_delay:11d}   {cells[0]:20s}  {cells[1]:22s}  {cells[2]:12s}  {cells[3]}")
    out("")
    out("  (* errors in the stream)")
    out("")

    # LANE COUNTS
    out("LANE COUNTS")
    out("")
    out("  lanes  n0  U interval  256/lanes  B interval  latency U/B  U bound  worst macro U / B   "
        "queue  stream U / B")
    for lanes in (2, 3, 4, 5, 6):
        other = LaneTable(lanes)
        segments_u = uni_segments(other)
        segments_b = bi_segments(other)
        u_worst = worst_occupancy(other, segments_u, uni_keys, WINDOW_BEATS)
        b_worst = worst_occupancy(other, segments_b, bi_keys, 2 * WINDOW_BEATS)
        top_u = max(max(cell[0] for cell in row) for row in u_worst)
        top_b = max(max(cell[0] for cell in row) for row in b_worst)
        iu = other.n0 * FRAME_U
        ib = other.n0 * FRAME_B
        u_sets = [uni_sets[0], [uni_base(*key) for key in heaviest(other, segments_u, uni_keys)]]
        b_sets = [[bi_base(*key) for key in heaviest(other, segments_b, bi_keys)]]
        for row in b_worst:
            key0, key1 = max(row, key=lambda cell: cell[0])[2]
            b_sets.append([bi_base(*(key0 or bi_keys[0])), bi_base(*(key1 or bi_keys[0]))])
        result_u = summarize(run_streams(other, u_sets, 10), steady_from)
        result_b = summarize(run_streams(other, b_sets, 10), steady_from)
        pairs = class_pair_streams(other, arguments.seed)
        errors = (len(result_u["errors"]) + len(result_b["errors"])
                  + sum(len(stream.errors) for _, _, stream, _ in pairs))
        rate = iu < 256 / lanes + 1
        deepest = max(result_u["max_queue"], result_b["max_queue"])
        out(f"  {lanes:5d}  {other.n0:2d}  {iu:10d}  {256 / lanes:9.1f}  {ib:10d}  "
            f"{other.latency(False):5d}/{other.latency(True):<5d}  {-(-256 // lanes) + 20:7d}  "
            f"{top_u:3d}/{iu:<3d} {top_b:3d}/{ib:<3d}    {deepest}/{queue_words_at(lanes)}    "
            f"{span(result_u['steady'])} / {span(result_b['steady'])}, errors {errors}, "
            f"{'meets' if rate else 'misses'} the rate")
        require(errors == 0, f"{lanes} lanes raise errors")
        require(rate == (lanes in (2, 4, 5)), f"{lanes} lanes: rate result unexpected")

        # Three and six lanes miss the rate only by whole candidates a lane, so
        # they must still hold n0 frames a CU.
        require(top_u <= iu and top_b <= ib, f"{lanes} lanes over the port budget")
        require(set(result_u["steady"]) == {iu} and set(result_b["steady"]) == {ib},
                f"{lanes} lanes do not hold the interval")
        require(other.latency(False) <= -(-256 // lanes) + 20, f"{lanes} lanes over the latency bound")
    out("")
    out(f"RESULT {'PASS' if not report.failures else 'FAIL'} ({len(report.failures)} failures)")
    text = "\n".join(report.lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.stderr.write(f"schedule model: {time.time() - started:.0f} s\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import os
import random
import sys

import armc_model as model
import schedule

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
CTU = 128
PICTURE_WIDTH = 8192
SLOTS = 5
SUSTAINED_GROUP = 8
GROUP_LIMIT = 255


# PICTURES
def mix(x, y, seed):
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    h = (h * 0x297A2D39) & 0xFFFFFFFF
    h ^= h >> 15
    return h


def clamp(value):
    return max(0, min(model.SAMPLE_MAX, value))


class Picture:
    def __init__(self, seed, style="smooth", level=512, motion=(0, 0), source=None):
        self.seed = seed
        self.style = style
        self.level = level
        self.motion = motion
        self.source = source

    def __call__(self, x, y):
        if self.source is not None:
            # A reference: the current picture moved by an integer motion, with noise.
            moved = self.source(x + self.motion[0], y + self.motion[1])
            return clamp(moved + (mix(x, y, self.seed) & 7) - 4)
        if self.style == "flat":
            return self.level
        if self.style == "noise":
            return mix(x, y, self.seed) & model.SAMPLE_MAX
        if self.style == "columns":
            return mix(x, 0, self.seed) & model.SAMPLE_MAX
        u = x & 7
        v = y & 7
        cx = x >> 3
        cy = y >> 3
        corners = [mix(cx + i, cy + j, self.seed) & model.SAMPLE_MAX for j in (0, 1) for i in (0, 1)]
        smooth = ((8 - u) * (8 - v) * corners[0] + u * (8 - v) * corners[1]
                  + (8 - u) * v * corners[2] + u * v * corners[3]) >> 6
        return clamp(smooth + (mix(x, y, self.seed + 1) & 15) - 8)


def reference(current, chooser, motion):
    return Picture(chooser.randrange(1 << 20), motion=motion, source=current)


# VECTORS
def near(chooser, motion):
    return 16 * motion + chooser.randrange(-48, 49)


def limit(chooser):
    if chooser.random() < 0.5:
        return model.MV_MAX - chooser.randrange(48)
    return model.MV_MIN + chooser.randrange(48)


def junk(chooser):
    return chooser.randrange(model.MV_MIN, model.MV_MAX + 1)


def make_base(chooser, direction, motion, clip_share=0.0, spread=0.0):
    def component(axis):
        roll = chooser.random()
        if roll < clip_share:
            return limit(chooser)
        if roll < clip_share + spread:
            return chooser.randrange(-4000, 4000)
        return near(chooser, motion[axis])

    vectors = [(junk(chooser), junk(chooser)), (junk(chooser), junk(chooser))]
    prediction = model.L0_ONLY if direction == 0 else direction
    for lst in {model.L0_ONLY: (0,), model.L1_ONLY: (1,), model.BI: (0, 1)}[prediction]:
        vectors[lst] = (component(0), component(1))
    return model.Base(direction, vectors[0], vectors[1])


# CASE SETS
class Entry:
    def __init__(self, cu, config, pictures, current, row_origin, group, shuffle=None):
        self.cu = cu
        self.config = config
        self.pictures = pictures
        self.current = current
        self.row_origin = row_origin
        self.group = group
        self.shuffle = shuffle


class CaseSet:
    def __init__(self, name, seed, sustained, contained):
        self.name = name
        self.seed = seed
        self.sustained = sustained
        self.contained = contained
        self.entries = []
        self.window_beats = []
        self.rec = []
        self.cu_words = []
        self.descriptors = []
        self.results = []

    def add(self, entry):
        entry.cu.check()
        self.entries.append(entry)

    def build(self):
        frontier = model.Frontier()
        for n, entry in enumerate(self.entries):
            cu = entry.cu
            slot = n % SLOTS
            for beat in entry.group:
                frontier.write(beat)
            self.rec += entry.group
            if self.sustained and len(entry.group) > SUSTAINED_GROUP:
                raise ValueError(f"{self.name} CU {n}: group of {len(entry.group)} beats")
            if len(entry.group) > GROUP_LIMIT:
                raise ValueError(f"{self.name} CU {n}: group of {len(entry.group)} beats")
            if self.contained:
                fresh = model.Frontier()
                for beat in entry.group:
                    fresh.write(beat)
                missing = fresh.unwritten(cu)
            else:
                missing = frontier.unwritten(cu)
            if missing:
                raise ValueError(f"{self.name} CU {n} reads unwritten samples {missing[:4]}")

            # WINDOWS
            beats = []
            for b, base in enumerate(cu.bases):
                for lst in base.lists:
                    window = model.fetch_window(entry.pictures[(b, lst)], cu.x,
                                                entry.row_origin + cu.y, base.vector(lst))
                    beats += model.window_beats(window, slot, b, lst)
            if entry.shuffle is not None:
                entry.shuffle.shuffle(beats)
            last = beats[-1]
            beats[-1] = model.WindowBeat(last.slot, last.base, last.lst, last.region, last.pair,
                                         last.word, 1, last.even, last.odd)
            self.window_beats += beats

            # GOLDEN RESULT
            descriptor = model.pack_descriptor(cu)
            result, costs = model.run_cu(descriptor, entry.config, frontier, beats)
            template = frontier.template(cu)
            direct = model.candidate_costs(cu, entry.config, template,
                                           model.picture_predictor(cu, entry.pictures, entry.row_origin))
            if direct != costs:
                raise ValueError(f"{self.name} CU {n}: window and picture costs differ")
            self.check_template(n, entry, template)
            self.descriptors.append(descriptor)
            self.results.append(result)
            word = len(beats) | len(entry.group) << 8 | entry.config << 16
            word |= int(cu.class_b) << 18 | int(cu.uni16) << 19
            self.cu_words.append(word)

    def check_template(self, n, entry, template):
        cu = entry.cu
        above_on, left_on = model.sides_in_use(cu, entry.config)
        y = entry.row_origin + cu.y
        if above_on and template[0] != [entry.current(cu.x + i, y - 1) for i in range(cu.above_size)]:
            raise ValueError(f"{self.name} CU {n}: above template is not the row above")
        if left_on and template[1] != [entry.current(cu.x - 1, y + i) for i in range(cu.left_size)]:
            raise ValueError(f"{self.name} CU {n}: left template is not the column left")

    def write(self, root, seed):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by model/gen_cases.py --seed {seed}"
        files = {
            "meta.hex": [f"{len(self.entries):08x}"],
            "cu.hex": [f"{word:08x}" for word in self.cu_words],
            "desc.hex": [f"{word:050x}" for word in self.descriptors],
            "win.hex": [f"{model.pack_window_beat(beat):064x}" for beat in self.window_beats],
            "rec.hex": [f"{model.pack_rec(beat):040x}" for beat in self.rec],
            "exp.hex": [f"{word:020x}" for word in self.results],
        }
        for name, rows in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join([header] + rows) + "\n")
        contained = "self-contained" if self.contained else "not self-contained"
        largest = max(len(entry.group) for entry in self.entries)
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write(f"generated by model/gen_cases.py --seed {seed}\n")
            handle.write(f"{len(self.entries)} CUs, {len(self.window_beats)} window beats, "
                         f"{len(self.rec)} rec beats in groups of up to {largest}, {contained}\n")


def template_group(current, cu, row_origin):
    y = row_origin + cu.y
    above = [current(cu.x + i, y - 1) for i in range(model.TEMPLATE_SPAN)]
    rows = min(model.TEMPLATE_SPAN, model.EDGE_ROWS - cu.y)
    left = [current(cu.x - 1, y + i) for i in range(rows)]
    return (model.rec_beats(model.LINE_BUFFER, cu.x, above)
            + model.rec_beats(model.EDGE_STORE, cu.y, left))


def contained_entry(chooser, cu, config, current, row_origin, motion, shuffle=False,
                    pictures=None):
    if pictures is None:
        pictures = {(b, lst): reference(current, chooser, motion) for b in (0, 1) for lst in (0, 1)}
    group = template_group(current, cu, row_origin)
    return Entry(cu, config, pictures, current, row_origin, group,
                 random.Random(chooser.randrange(1 << 30)) if shuffle else None)


def random_position(chooser, wcode, hcode):
    width = 8 << wcode
    height = 8 << hcode
    x8 = chooser.randrange(1, (PICTURE_WIDTH - width) // 8 + 1)
    y8 = chooser.randrange(0, (CTU - height) // 8 + 1)
    return x8, y8


# UNI16
def uni16_set(seed):
    chooser = random.Random(f"{seed}-uni16")
    cases = CaseSet("uni16", seed, sustained=True, contained=True)
    for n in range(40):
        motion = (chooser.randrange(-60, 60), chooser.randrange(-40, 40))
        current = Picture(chooser.randrange(1 << 20))
        row_origin = CTU * chooser.randrange(1, 30)
        clip_share = 0.35 if n % 5 == 4 else 0.0
        bases = tuple(make_base(chooser, chooser.choice((model.L0_ONLY, model.L1_ONLY)), motion,
                                clip_share=clip_share, spread=0.1) for _ in range(2))
        x8, y8 = random_position(chooser, 1, 1)
        cu = model.Cu(bases, x8=x8, y8=y8, wcode=1, hcode=1, av_a=1, av_l=1,
                      index=chooser.randrange(64))
        cases.add(contained_entry(chooser, cu, 3, current, row_origin, motion))
    return cases


# CLASSES
SIZES = ((0, 0), (0, 1), (1, 0), (1, 1), (2, 2), (4, 4), (3, 3), (1, 2), (2, 1))
AVAILABILITY = ((1, 1), (0, 1), (1, 0), (0, 0))


def classes_set(seed):
    chooser = random.Random(f"{seed}-classes")
    cases = CaseSet("classes", seed, sustained=True, contained=True)
    order = "UUBBUBUUBBBUBUUBBUBBUUUBUBBUBU"
    uni_pairs = ((1, 1), (2, 2), (1, 2), (2, 1), (0, 2))
    bi_pairs = ((1, 3), (3, 1), (3, 3), (2, 3), (3, 2))
    counts = {"U": 0, "B": 0}
    for n, name in enumerate(order):
        pairs = uni_pairs if name == "U" else bi_pairs
        directions = pairs[counts[name] % len(pairs)]
        counts[name] += 1
        motion = (chooser.randrange(-30, 30), chooser.randrange(-30, 30))
        wcode, hcode = SIZES[n % len(SIZES)]
        av_a, av_l = AVAILABILITY[(n // 2) % len(AVAILABILITY)]
        current = Picture(chooser.randrange(1 << 20))
        pictures = None

        # ties: flat pictures, or pictures constant down each column
        if n % 6 == 5:
            current = Picture(0, "flat", level=chooser.randrange(1024))
            pictures = {(b, lst): Picture(0, "flat", level=chooser.randrange(1024))
                        for b in (0, 1) for lst in (0, 1)}
        elif n % 6 == 2:
            column = Picture(chooser.randrange(1 << 20), "columns")
            current = column
            pictures = {(b, lst): column for b in (0, 1) for lst in (0, 1)}
        bases = tuple(make_base(chooser, direction, motion, clip_share=0.1)
                      for direction in directions)
        x8, y8 = random_position(chooser, wcode, hcode)

        # 8x8 at the bottom of the CTU row
        if n == 7:
            wcode, hcode, y8 = 0, 0, 15
        cu = model.Cu(bases, x8=x8, y8=y8, wcode=wcode, hcode=hcode, av_a=av_a, av_l=av_l,
                      index=chooser.randrange(64))
        cases.add(contained_entry(chooser, cu, 3, current, CTU * chooser.randrange(1, 30),
                                  motion, shuffle=True, pictures=pictures))
    return cases


# CONFIG
CONFIG_ORDER = (3, 0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0)


def config_set(seed):
    chooser = random.Random(f"{seed}-config")
    cases = CaseSet("config", seed, sustained=False, contained=True)
    for n, config in enumerate(CONFIG_ORDER):
        # Prefer CUs whose result depends on the configuration, so a stale one shows.
        for _ in range(40):
            motion = (chooser.randrange(-30, 30), chooser.randrange(-30, 30))
            current = Picture(chooser.randrange(1 << 20))
            class_b = n % 3 == 2
            directions = (3, chooser.choice((1, 2, 3))) if class_b else (
                chooser.choice((1, 2)), chooser.choice((1, 2)))
            bases = tuple(make_base(chooser, direction, motion) for direction in directions)
            wcode, hcode = chooser.choice(SIZES)
            x8, y8 = random_position(chooser, wcode, hcode)
            cu = model.Cu(bases, x8=x8, y8=y8, wcode=wcode, hcode=hcode, av_a=1, av_l=1,
                          index=chooser.randrange(64))
            entry = contained_entry(chooser, cu, config, current, CTU * chooser.randrange(1, 30), motion)
            if len(set(result_under(entry, other) for other in range(4))) >= 3:
                break
        cases.add(entry)
    return cases


def result_under(entry, config):
    frontier = model.Frontier()
    for beat in entry.group:
        frontier.write(beat)
    cu = entry.cu
    costs = model.candidate_costs(cu, config, frontier.template(cu),
                                  model.picture_predictor(cu, entry.pictures, entry.row_origin))
    return model.select(cu, costs).index


# RANDOM
def random_set(seed):
    chooser = random.Random(f"{seed}-random")
    cases = CaseSet("random", seed, sustained=False, contained=True)
    config = 3
    for n in range(40):
        if n % 6 == 5:
            config = chooser.choice([other for other in range(4) if other != config])
        motion = (chooser.randrange(-200, 200), chooser.randrange(-200, 200))
        style = chooser.choice(("smooth", "smooth", "smooth", "noise", "flat"))
        current = Picture(chooser.randrange(1 << 20), style, level=chooser.randrange(1024))
        bases = tuple(make_base(chooser, chooser.randrange(4), motion, clip_share=0.1, spread=0.2)
                      for _ in range(2))
        wcode = chooser.randrange(5)
        hcode = chooser.randrange(5)
        x8, y8 = random_position(chooser, wcode, hcode)
        cu = model.Cu(bases, x8=x8, y8=y8, wcode=wcode, hcode=hcode,
                      av_a=int(chooser.random() < 0.8), av_l=int(chooser.random() < 0.8),
                      index=chooser.randrange(64))
        cases.add(contained_entry(chooser, cu, config, current, CTU * chooser.randrange(1, 60),
                                  motion, shuffle=True))
    return cases


# ROWS
def quad(*parts):
    return ("q", parts)


def vertical(left, right):
    return ("v", (left, right))


def horizontal(top, bottom):
    return ("h", (top, bottom))


UNIT = ("leaf", True)
OTHER = ("leaf", False)

CTU_FIRST = quad(
    quad(quad(UNIT, UNIT, quad(OTHER, UNIT, OTHER, UNIT), UNIT),
         vertical(OTHER, UNIT),
         horizontal(UNIT, OTHER),
         UNIT),
    UNIT,
    quad(OTHER, quad(horizontal(UNIT, OTHER), vertical(OTHER, UNIT), OTHER, UNIT), OTHER, UNIT),
    quad(OTHER, OTHER, OTHER, quad(OTHER, OTHER, OTHER, quad(OTHER, OTHER, OTHER, UNIT))))

CTU_LAST = quad(
    vertical(UNIT, OTHER),
    quad(OTHER, OTHER, UNIT, quad(OTHER, UNIT, OTHER, quad(OTHER, UNIT, OTHER, OTHER))),
    OTHER,
    horizontal(OTHER, UNIT))


def leaves(tree, x, y, width, height):
    kind, parts = tree
    if kind == "leaf":
        return [(x, y, width, height, parts)]
    found = []
    if kind == "q":
        half_w, half_h = width // 2, height // 2
        for index, part in enumerate(parts):
            found += leaves(part, x + half_w * (index & 1), y + half_h * (index >> 1), half_w, half_h)
    elif kind == "v":
        found += leaves(parts[0], x, y, width // 2, height)
        found += leaves(parts[1], x + width // 2, y, width // 2, height)
    else:
        found += leaves(parts[0], x, y, width, height // 2)
        found += leaves(parts[1], x, y + height // 2, width, height // 2)
    return found


def random_tree(chooser, width, height, depth=0):
    options = ["leaf"]
    if width == height and width >= 16:
        options += ["q", "q"]
    if width >= 16 and width >= height:
        options.append("v")
    if height >= 16 and height >= width:
        options.append("h")
    if depth == 0:
        options = ["q"]
    pick = chooser.choice(options)
    if depth >= 1 and chooser.random() < 0.3 + 0.2 * depth:
        pick = "leaf"
    if pick == "leaf":
        return OTHER
    if pick == "q":
        return quad(*[random_tree(chooser, width // 2, height // 2, depth + 1) for _ in range(4)])
    if pick == "v":
        return vertical(random_tree(chooser, width // 2, height, depth + 1),
                        random_tree(chooser, width // 2, height, depth + 1))
    return horizontal(random_tree(chooser, width, height // 2, depth + 1),
                      random_tree(chooser, width, height // 2, depth + 1))


def rows_set(seed):
    chooser = random.Random(f"{seed}-rows")
    cases = CaseSet("rows", seed, sustained=False, contained=False)
    row_origin = CTU
    motion = (chooser.randrange(-20, 20), chooser.randrange(-20, 20))
    current = Picture(chooser.randrange(1 << 20))
    pictures = {(b, lst): reference(current, chooser, motion) for b in (0, 1) for lst in (0, 1)}
    units = {0: CTU_FIRST, PICTURE_WIDTH // CTU - 1: CTU_LAST}
    for ctu in range(4, PICTURE_WIDTH // CTU - 1, 4):
        tree = random_tree(chooser, CTU, CTU)
        found = leaves(tree, 0, 0, CTU, CTU)
        wanted = {chooser.randrange(max(1, len(found) // 2))}
        if chooser.random() < 0.3:
            wanted.add(chooser.randrange(len(found)))
        units[ctu] = mark(tree, wanted)
    units[40] = UNIT

    # The edge store starts with the right column of the row above, and the line buffer
    # gets the row above one CTU ahead of the CTU that reads it. An 8-wide CU at the right
    # edge still reads 16 columns, so the row above is padded 16 columns past the picture.
    pending = model.rec_beats(model.EDGE_STORE, 0,
                              [current(PICTURE_WIDTH - 1, row_origin - CTU + r) for r in range(CTU)])
    sent = 0
    for ctu in range(PICTURE_WIDTH // CTU):
        reach = CTU * (ctu + 1) + model.TEMPLATE_SPAN
        pending += model.rec_beats(model.LINE_BUFFER, sent,
                                   [current(min(column, PICTURE_WIDTH - 1), row_origin - 1)
                                    for column in range(sent, reach)])
        sent = reach
        tree = units.get(ctu, OTHER)
        for x, y, width, height, unit in leaves(tree, CTU * ctu, 0, CTU, CTU):
            if unit:
                cu = model.Cu(tuple(make_base(chooser, chooser.choice((1, 1, 2, 3)), motion)
                                    for _ in range(2)),
                              x8=x // 8, y8=y // 8, wcode=(width // 8).bit_length() - 1,
                              hcode=(height // 8).bit_length() - 1, av_a=1, av_l=int(x > 0),
                              index=chooser.randrange(64))
                cases.add(Entry(cu, 3, pictures, current, row_origin, pending))
                pending = []
            pending += model.rec_beats(model.LINE_BUFFER, x,
                                       [current(x + i, row_origin + y + height - 1) for i in range(width)])
            pending += model.rec_beats(model.EDGE_STORE, y,
                                       [current(x + width - 1, row_origin + y + i) for i in range(height)])
    return cases


def mark(tree, wanted, counter=None):
    counter = counter if counter is not None else [0]
    kind, parts = tree
    if kind == "leaf":
        index = counter[0]
        counter[0] += 1
        return ("leaf", index in wanted)
    return (kind, tuple(mark(part, wanted, counter) for part in parts))


# CHECK FROM THE FILES
def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines[0].startswith("// generated by model/gen_cases.py"):
        raise ValueError(f"{path}: missing generator line")
    return [int(line, 16) for line in lines[1:] if line.strip()]


def verify_folder(folder):
    count = read_hex(os.path.join(folder, "meta.hex"))[0]
    words = read_hex(os.path.join(folder, "cu.hex"))
    descriptors = read_hex(os.path.join(folder, "desc.hex"))
    beats = [model.unpack_window_beat(word) for word in read_hex(os.path.join(folder, "win.hex"))]
    rec = [model.unpack_rec(word) for word in read_hex(os.path.join(folder, "rec.hex"))]
    expected = read_hex(os.path.join(folder, "exp.hex"))
    if not count == len(words) == len(descriptors) == len(expected):
        raise ValueError(f"{folder}: {count} CUs against {len(words)}, {len(descriptors)}, {len(expected)}")
    frontier = model.Frontier()
    beat_at = 0
    rec_at = 0
    for n in range(count):
        window_count = words[n] & 0xFF
        group = (words[n] >> 8) & 0xFF
        config = (words[n] >> 16) & 3
        for beat in rec[rec_at:rec_at + group]:
            frontier.write(beat)
        rec_at += group
        window = beats[beat_at:beat_at + window_count]
        beat_at += window_count
        if any(beat.slot != n % SLOTS for beat in window) or [b.last for b in window] != [0] * (window_count - 1) + [1]:
            raise ValueError(f"{folder} CU {n}: slot or last flag wrong")
        cu = model.unpack_descriptor(descriptors[n])
        if (words[n] >> 18) & 1 != cu.class_b or (words[n] >> 19) & 1 != cu.uni16 or words[n] >> 20:
            raise ValueError(f"{folder} CU {n}: class flags wrong")
        result, _ = model.run_cu(descriptors[n], config, frontier, window)
        if result != expected[n]:
            raise ValueError(f"{folder} CU {n}: expected {expected[n]:020x}, model gives {result:020x}")
    if beat_at != len(beats) or rec_at != len(rec):
        raise ValueError(f"{folder}: {len(beats) - beat_at} window and {len(rec) - rec_at} rec beats left over")
    return count


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1, help="seed of every set")
    parser.add_argument("--output", default=CASES, help="folder of the sets, tests/cases by default")
    parser.add_argument("--check", action="store_true", help="only check the written folders")
    arguments = parser.parse_args()
    names = ("uni16", "classes", "rows", "config", "random")
    if not arguments.check:
        table = schedule.LaneTable(5)
        for make in (uni16_set, classes_set, rows_set, config_set, random_set):
            cases = make(arguments.seed)
            cases.build()
            cases.write(arguments.output, arguments.seed)
            print(f"{cases.name}: {len(cases.entries)} CUs, {len(cases.window_beats)} window beats, "
                  f"{len(cases.rec)} rec beats, largest group {max(len(e.group) for e in cases.entries)}")
            for n, entry in enumerate(cases.entries):
                cu = entry.cu
                print(f"  {cases.name} {n:3d}  class {'B' if cu.class_b else 'U'}  "
                      f"{cu.width}x{cu.height}  latency {table.latency(cu.class_b)}  "
                      f"config {entry.config}")
    for name in names:
        count = verify_folder(os.path.join(arguments.output, name))
        print(f"checked {name}: {count} CUs match the model from the files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

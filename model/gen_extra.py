import argparse
import os
import random
import sys

import armc_model as model
import gen_cases

GENERATOR = "model/gen_extra.py"
PAIR_MACROS = (1, 2, 0)
PAIR_ALIGNMENTS = (0, 4, 8)                 # column offset of x in its line-buffer word


# STRADDLE
# CUs come in pairs at the same column, so the second CU's first rec_ beat
# rewrites a word that already holds the first CU's samples. The bench ends
# the first group two cycles before its CU's acceptance and starts the second
# right after, so the two groups meet in the queue across the template cycles.
def pair_column(chooser, pair):
    macro = PAIR_MACROS[pair % 3]
    alignment = PAIR_ALIGNMENTS[(pair // 3) % 3]
    choices = [x8 for x8 in range(1, (gen_cases.PICTURE_WIDTH - 16) // 8)
               if (8 * x8) % 12 == alignment and (8 * x8 // 12) % 3 == macro]
    return chooser.choice(choices)


def result_without_first_beat(entry, earlier):
    frontier = model.Frontier()
    for beat in earlier.group + entry.group[1:]:
        frontier.write(beat)
    costs = model.candidate_costs(entry.cu, entry.config, frontier.template(entry.cu),
                                  model.picture_predictor(entry.cu, entry.pictures, entry.row_origin))
    return model.pack_result(model.select(entry.cu, costs))


def own_result(entry):
    frontier = model.Frontier()
    for beat in entry.group:
        frontier.write(beat)
    costs = model.candidate_costs(entry.cu, entry.config, frontier.template(entry.cu),
                                  model.picture_predictor(entry.cu, entry.pictures, entry.row_origin))
    return model.pack_result(model.select(entry.cu, costs))


def straddle_entry(chooser, x8):
    motion = (chooser.randrange(-40, 40), chooser.randrange(-40, 40))
    current = gen_cases.Picture(chooser.randrange(1 << 20))
    bases = tuple(gen_cases.make_base(chooser, chooser.choice((model.L0_ONLY, model.L1_ONLY)), motion)
                  for _ in range(2))
    y8 = chooser.randrange(0, (gen_cases.CTU - 16) // 8 + 1)
    cu = model.Cu(bases, x8=x8, y8=y8, wcode=1, hcode=1, av_a=1, av_l=1,
                  index=chooser.randrange(64))
    return gen_cases.contained_entry(chooser, cu, 3, current,
                                     gen_cases.CTU * chooser.randrange(1, 30), motion)


def straddle_set(seed, pairs=9):
    chooser = random.Random(f"{seed}-straddle")
    cases = gen_cases.CaseSet("straddle", seed, sustained=False, contained=True)
    for pair in range(pairs):
        x8 = pair_column(chooser, pair)
        first = straddle_entry(chooser, x8)

        # The second CU must need its first beat, so a beat that lands in the
        # wrong word changes its result.
        for _ in range(100):
            second = straddle_entry(chooser, x8)
            if result_without_first_beat(second, first) != own_result(second):
                break
        else:
            raise ValueError(f"straddle pair {pair}: no CU depends on its first rec_ beat")
        cases.add(first)
        cases.add(second)
    return cases


# TIES
# Flat pictures make all 64 costs equal, so the order is the candidate order
# and a single sample read wrong in any lane moves a candidate to the front or
# the back. Each level sets a different mix of sample bits. In the first CUs
# both bases are bi-predicted, so every lane runs both passes.
TIE_LEVELS = (
    # template, L0 window, L1 window, parsed index
    (1000, 0x1F0, 0x1F0, 0),
    (1000, 0x2AA, 0x155, 63),
    (3, 0x3FF, 0x3F0, 0),
    (3, 0x155, 0x2AA, 63),
    (900, 0x0F0, 0x1D0, 0),
    (10, 0x3F5, 0x35F, 63),
)

UNI_TIE_LEVELS = (
    # template, window, fx, fy
    (1000, 0x1F4, 8, 12),
    (1023, 0x2A4, 4, 15),
)


def ties_set(seed):
    chooser = random.Random(f"{seed}-ties")
    cases = gen_cases.CaseSet("ties", seed, sustained=False, contained=True)
    for n, (level, level0, level1, index) in enumerate(TIE_LEVELS):
        current = gen_cases.Picture(0, "flat", level=level)
        pictures = {(b, lst): gen_cases.Picture(0, "flat", level=(level0, level1)[lst])
                    for b in (0, 1) for lst in (0, 1)}

        # The fractions step through every quarter, so each tap weight of
        # the filter is used.
        bases = []
        for b in range(2):
            fraction = 4 * ((n + b) % 4)
            vectors = [(16 * chooser.randrange(-20, 20) + fraction, 16 * chooser.randrange(-20, 20))
                       for _ in range(2)]
            bases.append(model.Base(model.BI, vectors[0], vectors[1]))
        x8, y8 = gen_cases.random_position(chooser, 1, 1)
        cu = model.Cu(tuple(bases), x8=x8, y8=y8, wcode=1, hcode=1, av_a=1, av_l=1, index=index)
        cases.add(gen_cases.contained_entry(chooser, cu, 3, current,
                                            gen_cases.CTU * chooser.randrange(1, 30), (0, 0),
                                            pictures=pictures))

    # The lane with the horizontal axial candidates always has dy = 0, so its
    # odd above line is weighted by fy alone, which the bi CUs leave at zero.
    # These uni CUs give it a large fy, and fx keeps both taps of every pair
    # weighted. The template lies above the window, so a sample that reads low
    # anywhere in that lane raises a cost and moves a candidate to the back,
    # away from candidate 63 of the last lane.
    for level, window, fx, fy in UNI_TIE_LEVELS:
        current = gen_cases.Picture(0, "flat", level=level)
        pictures = {(b, lst): gen_cases.Picture(0, "flat", level=window)
                    for b in (0, 1) for lst in (0, 1)}
        bases = []
        for direction in (model.L0_ONLY, model.L1_ONLY):
            vector = (16 * chooser.randrange(-20, 20) + fx, 16 * chooser.randrange(-20, 20) + fy)
            bases.append(model.Base(direction, vector, vector))
        x8, y8 = gen_cases.random_position(chooser, 1, 1)
        cu = model.Cu(tuple(bases), x8=x8, y8=y8, wcode=1, hcode=1, av_a=1, av_l=1, index=63)
        cases.add(gen_cases.contained_entry(chooser, cu, 3, current,
                                            gen_cases.CTU * chooser.randrange(1, 30), (0, 0),
                                            pictures=pictures))
    return cases


# BI16
# The class B counterpart of the uni16 set: 16x16 CUs whose bases are both
# bi-predicted, so every lane runs both passes on every candidate.
def bi16_set(seed):
    chooser = random.Random(f"{seed}-bi16")
    cases = gen_cases.CaseSet("bi16", seed, sustained=True, contained=True)
    for n in range(40):
        motion = (chooser.randrange(-60, 60), chooser.randrange(-40, 40))
        current = gen_cases.Picture(chooser.randrange(1 << 20))
        row_origin = gen_cases.CTU * chooser.randrange(1, 30)
        clip_share = 0.35 if n % 5 == 4 else 0.0
        bases = tuple(gen_cases.make_base(chooser, model.BI, motion, clip_share=clip_share, spread=0.1)
                      for _ in range(2))
        x8, y8 = gen_cases.random_position(chooser, 1, 1)
        cu = model.Cu(bases, x8=x8, y8=y8, wcode=1, hcode=1, av_a=1, av_l=1,
                      index=chooser.randrange(64))
        cases.add(gen_cases.contained_entry(chooser, cu, 3, current, row_origin, motion))
    return cases


# FILES
def write(cases, root, seed):
    folder = os.path.join(root, cases.name)
    os.makedirs(folder, exist_ok=True)
    header = f"// generated by {GENERATOR} --seed {seed}"
    files = {
        "meta.hex": [f"{len(cases.entries):08x}"],
        "cu.hex": [f"{word:08x}" for word in cases.cu_words],
        "desc.hex": [f"{word:050x}" for word in cases.descriptors],
        "win.hex": [f"{model.pack_window_beat(beat):064x}" for beat in cases.window_beats],
        "rec.hex": [f"{model.pack_rec(beat):040x}" for beat in cases.rec],
        "exp.hex": [f"{word:020x}" for word in cases.results],
    }
    for name, rows in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join([header] + rows) + "\n")
    largest = max(len(entry.group) for entry in cases.entries)
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(f"generated by {GENERATOR} --seed {seed}\n")
        handle.write(f"{len(cases.entries)} CUs, {len(cases.window_beats)} window beats, "
                     f"{len(cases.rec)} rec beats in groups of up to {largest}, self-contained\n")


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines[0].startswith(f"// generated by {GENERATOR}"):
        raise ValueError(f"{path}: missing generator line")
    return [int(line, 16) for line in lines[1:] if line.strip()]


# The main sets' checker reads through its own read_hex, which wants the main
# generator's line, so that reader is swapped for ours while it runs.
def verify_folder(folder):
    saved = gen_cases.read_hex
    gen_cases.read_hex = read_hex
    try:
        return gen_cases.verify_folder(folder)
    finally:
        gen_cases.read_hex = saved


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1, help="seed of every set")
    parser.add_argument("--output", default=gen_cases.CASES, help="folder of the sets, tests/cases by default")
    parser.add_argument("--check", action="store_true", help="only check the written folders")
    arguments = parser.parse_args()
    makers = (straddle_set, ties_set, bi16_set)
    if not arguments.check:
        for make in makers:
            cases = make(arguments.seed)
            cases.build()
            write(cases, arguments.output, arguments.seed)
            print(f"{cases.name}: {len(cases.entries)} CUs, {len(cases.window_beats)} window beats, "
                  f"{len(cases.rec)} rec beats")
    for name in ("straddle", "ties", "bi16"):
        count = verify_folder(os.path.join(arguments.output, name))
        print(f"checked {name}: {count} CUs match the model from the files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

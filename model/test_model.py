import random
import sys

import armc_model as model


def spot_picture(x0, y0, value):
    return lambda x, y: value if (x, y) == (x0, y0) else 0


def test_interpolation_rounding():
    # 2.5 and 0.5 round up, 0.25 rounds down
    assert model.interpolate(1, 2, 3, 4, 8, 8) == 3
    assert model.interpolate(0, 2, 0, 2, 4, 0) == 1
    assert model.interpolate(0, 1, 0, 1, 4, 0) == 0

    # One rounding only: rounding after each direction would give 1 here.
    assert model.interpolate(0, 1, 0, 0, 8, 8) == 0
    assert model.interpolate(1023, 1023, 1023, 1023, 15, 15) == 1023


def test_lane_stages_match_formula():
    chooser = random.Random(11)
    for _ in range(2000):
        a, b, c, d = (chooser.randrange(1024) for _ in range(4))
        fx, fy = chooser.randrange(16), chooser.randrange(16)
        h0 = 16 * a + fx * (b - a)
        h1 = 16 * c + fx * (d - c)
        assert (16 * h0 + fy * (h1 - h0) + 128) >> 8 == model.interpolate(a, b, c, d, fx, fy)

        # transposed left region: along a line is down the picture
        h0 = 16 * a + fy * (c - a)
        h1 = 16 * b + fy * (d - b)
        assert (16 * h0 + fx * (h1 - h0) + 128) >> 8 == model.interpolate(a, b, c, d, fx, fy)


def test_negative_vector_sample():
    # (-1, -17) is integer (-1, -2) with fractions (15, 15), so A sits at (9, 8).
    picture = spot_picture(9, 8, 1000)
    assert model.picture_sample(picture, 10, 10, (-1, -17)) == (1000 + 128) >> 8


def test_clip_at_limits():
    base = model.Base(model.L0_ONLY, (131060, -131065), (5, 5))
    assert model.expand((base, base), 3).l0 == (131071, -131065)
    assert model.expand((base, base), 7).l0 == (131028, -131065)
    assert model.expand((base, base), 15).l0 == (131060, -131072)
    assert model.expand((base, base), 15).l1 is None
    word = model.pack_result(model.expand((base, base), 15))
    assert model.field(word, 20, 18) == 0x20000
    assert model.unpack_result(word).l0 == (131060, -131072)


def test_sort_ties_go_to_lower_index():
    costs = [5] * 64
    costs[40] = 3
    costs[10] = 3
    costs[3] = 4
    assert model.sort_order(costs)[:5] == [10, 40, 3, 0, 1]


def test_mirrored_bi_offset():
    base = model.Base(model.BI, (100, 200), (-50, 30))
    candidate = model.expand((base, base), 18)
    assert (candidate.l0, candidate.l1) == ((116, 216), (-66, 14))
    candidate = model.expand((base, base), 32 + 4 * 1 + 0)
    assert (candidate.base, candidate.l0, candidate.l1) == (1, (96, 200), (-46, 30))
    assert model.average(3, 4) == 4
    assert model.average(0, 1) == 1


def test_direction_zero_is_l0_only():
    base = model.Base(0, (64, 64), (999, 999))
    candidate = model.expand((base, base), 0)
    assert candidate.prediction == model.L0_ONLY
    assert candidate.l1 is None
    assert model.field(model.pack_result(candidate), 0, 2) == model.L0_ONLY


def cu_case(seed, av_a=1, av_l=1, index=0):
    chooser = random.Random(seed)
    bases = tuple(model.Base(chooser.randrange(4),
                             (chooser.randrange(-900, 900), chooser.randrange(-900, 900)),
                             (chooser.randrange(-900, 900), chooser.randrange(-900, 900)))
                  for _ in range(2))
    cu = model.Cu(bases, x8=chooser.randrange(1, 500), y8=chooser.randrange(0, 14),
                  wcode=1, hcode=1, av_a=av_a, av_l=av_l, index=index)
    pictures = {(b, lst): (lambda s: lambda x, y: model.field(x * 7919 + y * 104729 + s * (x ^ y), 3, 10))(
        chooser.randrange(1, 1000)) for b in (0, 1) for lst in (0, 1)}
    frontier = model.Frontier()
    row = 384 + cu.y
    for beat in (model.rec_beats(model.LINE_BUFFER, cu.x, [(3 * i + cu.x) % 1024 for i in range(16)])
                 + model.rec_beats(model.EDGE_STORE, cu.y, [(5 * i + row) % 1024 for i in range(16)])):
        frontier.write(beat)
    beats = []
    for b, base in enumerate(cu.bases):
        for lst in base.lists:
            window = model.fetch_window(pictures[(b, lst)], cu.x, row, base.vector(lst))
            beats += model.window_beats(window, 0, b, lst)
    return cu, pictures, frontier, beats


def test_unavailable_template():
    for av_a, av_l, config in ((0, 0, 3), (1, 1, 0), (1, 0, 2), (0, 1, 1)):
        cu, _, frontier, beats = cu_case(7, av_a, av_l, index=45)
        result, costs = model.run_cu(model.pack_descriptor(cu), config, frontier, beats)
        assert costs == [0] * 64
        assert model.unpack_result(result).index == 45


def test_windows_match_picture():
    for seed in range(6):
        cu, pictures, frontier, beats = cu_case(seed, index=seed)
        beats = [model.unpack_window_beat(model.pack_window_beat(beat)) for beat in beats]
        _, costs = model.run_cu(model.pack_descriptor(cu), 3, frontier, beats)
        direct = model.candidate_costs(cu, 3, frontier.template(cu),
                                       model.picture_predictor(cu, pictures, 384))
        assert costs == direct


def test_packing_round_trip():
    cu, _, _, _ = cu_case(3, index=33)
    assert model.unpack_descriptor(model.pack_descriptor(cu)) == cu
    beat = model.RecBeat(model.EDGE_STORE, 20, (1, 1023, 512))
    assert model.unpack_rec(model.pack_rec(beat)) == beat
    assert [len(b.samples) for b in model.rec_beats(model.LINE_BUFFER, 16, list(range(16)))] == [8, 8]
    assert [len(b.samples) for b in model.rec_beats(model.EDGE_STORE, 0, list(range(16)))] == [12, 4]


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAILED {name}: {error!r}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)

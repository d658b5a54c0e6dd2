import itertools

import schedule


def test_queue_words_by_lane_count():
    assert [schedule.queue_words_at(lanes) for lanes in range(2, 7)] == [4, 4, 4, 4, 6]


def test_even_lane_counts_keep_the_bases_apart():
    for lanes in (2, 4, 6):
        table = schedule.LaneTable(lanes)
        assert not any(all(served) for served in table.served)
    assert schedule.deal_order(schedule.LaneTable(6).counts) == [0, 1, 4, 2, 3, 5]


# The heaviest fractions of each base, with windows and descriptors starting
# together as in every model stream.
def test_six_lanes_hold_the_interval():
    table = schedule.LaneTable(6)
    uni_keys = [(fx, fy) for fx in range(16) for fy in range(16)]
    bi_keys = list(itertools.product(schedule.FRACTION_CLASSES, repeat=4))
    cases = (
        (schedule.uni_base, schedule.uni_segments(table), uni_keys, 44),
        (schedule.bi_base, schedule.bi_segments(table), bi_keys, 88),
    )
    for make_base, segments, keys, interval in cases:
        bases = [make_base(*key) for key in schedule.heaviest(table, segments, keys)]
        cus = [schedule.stream_cu(bases) for _ in range(10)]
        stream = schedule.Stream(table, cus).run()
        assert stream.errors == []
        assert set(stream.intervals()[4:]) == {interval}
        assert stream.max_queue <= 6

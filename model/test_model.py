import pytest

import geometry
from ring_hough_model import (ANY_EVENTS, AXIS_TABLE, DRAIN, END_OF_EVENT, LENGTH_BASE, MEMORY_TEST,
                              PEAK_THRESHOLD, RADIUS_WINDOW, RESET, Settings, TABLE_VALID, axis_result,
                              config_word, decode_word, direction, find_candidates, hit_word, log_radius,
                              pack_word, run, table_load_words)

OFF_PLANE = pack_word([(127, 0)] * 4)
SINGLE_BIN = [pack_word([(0, 0), (127, 0), (127, 0), (127, 0)]) if k % 8 == 0 else OFF_PLANE
              for k in range(256)]


def empty_histogram():
    return [[0] * 64 for _ in range(64)]


def single_bin_stream(*events, threshold=None):
    stream = [RESET] + table_load_words(SINGLE_BIN) + [config_word(TABLE_VALID, 0, 1)]
    if threshold is not None:
        stream.append(config_word(PEAK_THRESHOLD, 0, threshold))
    for hits in events:
        stream += [hit_word(row, column) for row, column in hits] + [END_OF_EVENT]
    return stream


# peak finder, worked by hand

def test_peaks_by_hand():
    histogram = empty_histogram()
    histogram[5][5] = 30
    histogram[5][6] = 30
    histogram[20][20] = 60
    histogram[20][22] = 50
    histogram[2][3] = 40
    histogram[3][2] = 40
    histogram[3][4] = 40
    histogram[0][63] = 21
    histogram[40][40] = 20

    # (5,6) wins the flat pair, (3,4) falls to (3,2), (40,40) is not over the threshold
    expected = [(20, 20, 60), (20, 22, 50), (3, 2, 40), (5, 6, 30), (0, 63, 21)]
    assert find_candidates(histogram, 20) == expected


def test_ninth_maximum_is_dropped():
    histogram = empty_histogram()
    for n in range(9):
        histogram[4 + 6 * n][10] = 30 + n
    histogram[60][60] = 30
    candidates = find_candidates(histogram, 20)
    assert [votes for _, _, votes in candidates] == [38, 37, 36, 35, 34, 33, 32, 31]


# axis vote, worked by hand

def test_log_radius_and_direction():
    assert [log_radius(s) for s in (1, 2, 3, 25, 36, 7938)] == [0, 8, 12, 36, 41, 103]
    assert direction(5, 0) == 0
    assert direction(-5, 0) == 0
    assert direction(0, 5) == 7
    assert direction(4, 3) == 3
    assert direction(-4, -3) == 3
    assert direction(-4, 3) == 12
    assert direction(3, 3) == 4


def test_axis_by_hand():
    settings = Settings()
    settings.radius_low = 36
    settings.radius_high = 36
    settings.length_base = 37
    settings.axis_table = [200] * 16 + [0] * 16 + [200] * 32
    settings.axis_table[16 + 1] = 5

    # (13,14) and (7,6) lie at L = 36, p = 3; (10,15) at L = 36, p = 0; (10,16) is outside the window
    hits = [(13, 14), (7, 6), (10, 15), (10, 16), (10, 10)]
    assert axis_result(settings, hits, (10, 10, 50)) == (1, 1, 2, 2)
    assert axis_result(settings, hits[2:], (10, 10, 50)) == (1, 1, 15, 1)
    assert axis_result(settings, hits[3:], (10, 10, 50)) == (0, 0, 0, 0)


# stream behaviour

def test_one_hit_event_word():
    expected, _ = run(single_bin_stream([(17, 33)], threshold=0))
    assert expected == [(1 << 62) | (1 << 60) | (17 << 41) | (33 << 35) | (2 << 27) | 1]


def test_settings_take_effect_at_the_first_word_of_an_event():
    first = [(10, 10)] * 12
    stream = single_bin_stream(first)
    stream[-1:-1] = [config_word(PEAK_THRESHOLD, 0, 30)]
    stream += [hit_word(10, 10)] * 12 + [END_OF_EVENT]
    expected, _ = run(stream)
    assert decode_word(expected[0])["center_votes"] == 24
    assert decode_word(expected[1])["empty"] == 1


def test_hits_without_table_are_counted_and_replayed():
    stream = [RESET] + table_load_words(SINGLE_BIN)
    stream += [hit_word(10, 13)] * 20 + [config_word(TABLE_VALID, 0, 1)] + [hit_word(10, 10)] * 15
    stream += [config_word(LENGTH_BASE, 0, 0), END_OF_EVENT]
    expected, _ = run(stream)
    word = decode_word(expected[0])
    assert (word["no_table"], word["hits"], word["center_votes"]) == (1, 35, 30)
    assert (word["length"], word["axis_votes"]) == (6, 20)


def test_overflow_and_hit_count_saturation():
    expected, block = run(single_bin_stream([(1, 1)] * 257, [(2, 2)] * 1100, [(3, 3)] * 256))
    words = [decode_word(word) for word in expected]
    assert [(w["overflow"], w["hits"]) for w in words] == [(1, 257), (1, 1023), (0, 256)]
    assert len(block.events[1].replay) == 256


def test_partial_and_event_numbers_after_reset_and_memory_test():
    stream = single_bin_stream([], [], [])
    stream += [DRAIN, RESET, END_OF_EVENT, END_OF_EVENT, DRAIN, MEMORY_TEST, END_OF_EVENT]
    expected, _ = run(stream)
    words = [decode_word(word) for word in expected]
    assert [(w["event"], w["partial"]) for w in words] == [(0, 1), (1, 0), (2, 0), (0, 1), (1, 0), (0, 1)]


def test_registers_reset_but_survive_memory_test():
    hits = [(30, 30)] * 11
    stream = single_bin_stream(threshold=22)
    stream += [DRAIN, MEMORY_TEST] + table_load_words(SINGLE_BIN) + [config_word(TABLE_VALID, 0, 1)]
    stream += [hit_word(*hit) for hit in hits] + [END_OF_EVENT, DRAIN, RESET]
    stream += table_load_words(SINGLE_BIN) + [config_word(TABLE_VALID, 0, 1)]
    stream += [hit_word(*hit) for hit in hits] + [END_OF_EVENT]
    expected, _ = run(stream)
    assert [decode_word(word)["empty"] for word in expected] == [1, 0]


def test_memory_test_without_drain_leaves_a_marker():
    stream = single_bin_stream([(5, 5)] * 11, [(6, 6)] * 11) + [MEMORY_TEST, END_OF_EVENT]
    expected, _ = run(stream)
    assert expected[0] == ANY_EVENTS
    assert decode_word(expected[1])["partial"] == 1
    with pytest.raises(ValueError):
        run(single_bin_stream([(5, 5)]) + [RESET])


def test_table_must_be_loaded_before_it_votes():
    with pytest.raises(ValueError):
        run([RESET, config_word(TABLE_VALID, 0, 1), hit_word(1, 1), END_OF_EVENT])


# geometry

def test_geometry_tables():
    table = geometry.axis_table()
    assert table[:16] == [0] * 16
    assert table[48 + 8] == 14
    for region in range(32):
        points = geometry.half_locus(region)
        assert len(points) == 32
        assert all(-20 <= dx <= 20 and -20 <= dy <= 20 for dx, dy in points)
    corner = geometry.shape_at(*geometry.region_center(0))
    assert corner[1] == pytest.approx(geometry.CORNER_RATIO)


def test_settings_words_decode():
    words = geometry.workload_settings_words()
    assert words[1] == config_word(RADIUS_WINDOW, 0, (geometry.WORKLOAD_RADIUS_HIGH << 8) | geometry.WORKLOAD_RADIUS_LOW)
    assert sum(1 for word in words if (word >> 24) & 0x3F == AXIS_TABLE) == 64


# saturation flag

ON_HIT = [pack_word([(0, 0)] * 4)] * 256


def flag_stream(table, *events, settings=()):
    stream = [RESET] + table_load_words(table) + [config_word(TABLE_VALID, 0, 1)] + list(settings)
    for hits in events:
        stream += [hit_word(row, column) for row, column in hits] + [END_OF_EVENT]
    return stream


def saturated(words):
    return [word >> 63 for word in words]


def test_flag_is_off_by_default():
    stream = flag_stream(ON_HIT, [(5, 5)] * 5)
    assert saturated(run(stream)[0]) == [0]
    assert saturated(run(stream, saturation_flag=True)[0]) == [1]


def test_center_votes_to_exactly_255_do_not_clamp():
    # eight a hit, merged four at a time in the block, and one a hit from the point three columns away
    table = [OFF_PLANE] * 256
    table[28 << 3] = pack_word([(0, 0)] * 4)
    table[29 << 3] = pack_word([(-3, 0)] + [(127, 0)] * 3)
    merged, single, neighbour = (60, 13), (60, 16), (60, 5)
    events = ([merged] * 30 + [single] * 7 + [merged] + [neighbour] * 2,
              [merged] * 30 + [single] * 8 + [merged],
              [merged] * 30 + [single] * 5 + [merged] * 2)
    expected, block = run(flag_stream(table, *events, settings=[config_word(PEAK_THRESHOLD, 0, 100)]),
                          saturation_flag=True)
    assert [event.histogram[60][13] for event in block.events] == [255, 255, 255]
    assert saturated(expected) == [0, 1, 1]


def test_axis_votes_to_exactly_255_do_not_clamp():
    table = [pack_word([(8, 0)] + [(127, 0)] * 3) if k % 8 == 0 else OFF_PLANE for k in range(256)]
    places = [(24, 24), (24, 40), (25, 40), (23, 24)]
    hits = [places[n % 4] for n in range(256)]
    settings = [config_word(PEAK_THRESHOLD, 0, 100), config_word(LENGTH_BASE, 0, 40)]
    expected, block = run(flag_stream(table, hits[:255], hits, hits + [(40, 40)] * 10, settings=settings),
                          saturation_flag=True)
    assert [decode_word(word)["axis_votes"] for word in expected] == [255, 255, 255]
    assert [(event.center_clamped, event.axis_clamped) for event in block.events] == [
        (False, False), (False, True), (False, True)]
    assert saturated(expected) == [0, 1, 1]


def test_hits_past_256_clamp_in_the_center_stage_only():
    spread = [(row, column) for row in range(0, 64, 4) for column in range(0, 64, 4)]
    expected, block = run(flag_stream(ON_HIT, spread + [(5, 5)] * 4, settings=[config_word(PEAK_THRESHOLD, 0, 100)]),
                          saturation_flag=True)
    event = block.events[0]
    assert (len(event.replay), event.center_clamped, event.axis_clamped) == (256, True, False)
    assert [(decode_word(word)["center_votes"], word >> 63) for word in expected] == [(255, 1)]


def test_flag_in_every_word_and_in_the_empty_word():
    events = ([(5, 5)] * 4 + [(10, 30)] * 2, [(5, 5)] * 3 + [(10, 30)] * 2)
    expected, _ = run(flag_stream(ON_HIT, *events), saturation_flag=True)
    assert saturated(expected) == [1, 1, 0, 0]
    expected, _ = run(flag_stream(ON_HIT, [(5, 5)] * 4, [], settings=[config_word(PEAK_THRESHOLD, 0, 255)]),
                      saturation_flag=True)
    assert [(decode_word(word)["empty"], word >> 63) for word in expected] == [(1, 1), (1, 0)]


def test_takes_and_the_events_around_a_clamp_do_not_set_the_flag():
    # the readout of a bin at 255 is a take, so the next event starts from 0 and stays clear
    expected, _ = run(flag_stream(ON_HIT, [(5, 5)] * 3, [(5, 5)] * 5, [(5, 5)] * 3, [(5, 5)] * 3),
                      saturation_flag=True)
    assert saturated(expected) == [0, 1, 0, 0]


def test_hits_without_table_cast_no_vote_and_no_clamp():
    stream = [RESET] + table_load_words(ON_HIT) + [hit_word(5, 5)] * 6 + [config_word(TABLE_VALID, 0, 1)]
    stream += [hit_word(5, 5)] * 3 + [END_OF_EVENT]
    expected, _ = run(stream, saturation_flag=True)
    assert (decode_word(expected[0])["no_table"], expected[0] >> 63) == (1, 0)


def test_first_event_after_reset_or_memory_test_counts_only_its_own_adds():
    reload = table_load_words(ON_HIT) + [config_word(TABLE_VALID, 0, 1)]
    for marker in (RESET, MEMORY_TEST):
        for after, flag in ((2, 0), (4, 1)):
            stream = flag_stream(ON_HIT, [(5, 5)] * 3) + [DRAIN] + [hit_word(5, 5)] * 5 + [marker] + reload
            stream += [hit_word(5, 5)] * after + [END_OF_EVENT]
            expected, _ = run(stream, saturation_flag=True)
            words = [decode_word(word) for word in expected]
            assert [(w["partial"], w["saturated"]) for w in words] == [(1, 0), (1, flag)]

# Classifier rules

import numpy as np

from support import (crossing, by_ref, fields, fill, fill_layer, kills, new_config, priority_entry,
                     put, stub, word, words)


def test_reference_layout_helpers():
    assert stub(500, quality=7) == 0x9DF4
    assert priority_entry(5, 1) == 0x1B
    assert word(2, 4, 500, 0x9C) == 0x091F49C0


@kills("config_default_zero")
def test_config_shapes_and_default_priority(api):
    config = api.Config(10)
    assert config.pattern.shape == (10, 12, 1024)
    assert config.mean.shape == (10, 12, 8)
    assert config.pt_code.shape == (64,)
    assert [int(v) for v in config.priority] == list(range(0x10, 0x20))
    assert not config.pattern.any() and not config.mean.any()
    assert api.Config(11).pattern.shape == (11, 12, 1024)


@kills("address_offset", "pt_index_minus_1", "candidate_pt_ip_swapped")
def test_single_muon(api):
    config = new_config(api)
    config.pt_code[2] = 0x9C
    for layer, value in zip(range(4), (5, 6, 7, 8)):
        put(config, 0, layer, 0, 0, 1, value)

    result = api.classify(config, crossing(layers=range(4), phi=500))
    assert words(result) == [0x091F49C0, 0, 0]
    assert {k: fields(c) for k, c in by_ref(result).items()} == {0: (2, 4, 26, 0x55, 500)}


@kills("address_no_ref_layer", "address_offset")
def test_pattern_address_literal(api):
    config = new_config(api, references=((5, 1),))
    config.pattern[0, 5, 704] = 1
    config.pattern[0, 1, 640] = 2
    config.pattern[0, 2, 767] = 3

    # reference layer 5 puts x = -64 at 640, 0 at 704 and 63 at 767
    stubs = crossing([(5, 1, stub(300)), (1, 0, stub(236)), (2, 0, stub(363))])
    assert words(api.classify(config, stubs)) == [word(1, 3, 300, 0), 0, 0]


@kills("priority_ignore_enable", "priority_take_invalid", "priority_pad_refs")
def test_priority_walk(api):
    config = new_config(api, references=())
    config.priority[0] = priority_entry(0, 0, enable=0)
    config.priority[1] = priority_entry(2, 1)
    config.priority[2] = priority_entry(1, 0)
    config.priority[3] = priority_entry(5, 0, enable=0)
    config.priority[4] = priority_entry(3, 1)
    config.pt_code[1] = 0x21

    # muon at 300 seen from layer 1, muon at 700 from layer 3
    for layer in (1, 4, 5):
        put(config, 0, layer, 1, 0, 0, 1)
    for layer in (3, 6, 7):
        put(config, 0, layer, 3, 0, 0, 1)

    # a decoy at 100 fires from layer 0 and the invalid stub from layer 2
    for layer in (0, 8, 9):
        put(config, 0, layer, 0, 0, 0, 1)
    for layer in (1, 4, 5, 2):
        put(config, 0, layer, 2, 0, 0, 1)
        put(config, 0, layer, 5, 0, 0, 1)

    stubs = crossing([
        (0, 0, stub(100)), (8, 0, stub(100)), (9, 0, stub(100)),
        (1, 0, stub(300)), (4, 0, stub(300)), (5, 0, stub(300)),
        (2, 1, stub(300, valid=0)),
        (3, 1, stub(700)), (6, 0, stub(700)), (7, 0, stub(700)),
    ])
    result = api.classify(config, stubs)
    assert {k: (int(c.phi), int(c.fired)) for k, c in by_ref(result).items()} == {0: (300, 3), 1: (700, 3)}
    assert words(result) == [word(1, 3, 300, 0x21), word(1, 3, 700, 0x21), 0]


@kills("priority_eight_refs")
def test_first_four_references_only(api):
    config = new_config(api, references=[(e // 2, e % 2) for e in range(16)])
    for layer in range(12):
        for ref_layer in range(8):
            fill(config, 0, layer, ref_layer, 0, 1)

    hits = [(layer, s, stub(480 + 2 * (2 * layer + s))) for layer in range(8) for s in range(2)]
    hits += [(layer, 0, stub(500)) for layer in range(8, 12)]
    result = api.classify(config, crossing(hits))

    expected = {
        0: (1, 12, 12, 0x555555, 480),
        1: (1, 12, 12, 0x555557, 482),
        2: (1, 12, 12, 0x555557, 484),
        3: (1, 12, 12, 0x55555F, 486),
    }
    assert {k: fields(c) for k, c in by_ref(result).items()} == expected
    assert words(result) == [word(1, 12, 480, 0), 0, 0]


@kills("priority_no_repeat")
def test_repeated_priority_entry_is_taken_again(api):
    config = new_config(api, references=((0, 0), (0, 0)))
    for layer in range(3):
        put(config, 0, layer, 0, 0, 0, 1)

    result = api.classify(config, crossing(layers=range(3), phi=500))
    assert {k: fields(c) for k, c in by_ref(result).items()} == {
        0: (1, 3, 3, 0x15, 500), 1: (1, 3, 3, 0x15, 500)}
    assert words(result) == [word(1, 3, 500, 0), 0, 0]


@kills("distance_wrap")
def test_distance_saturates(api):
    config = new_config(api)
    for layer in range(3):
        put(config, 0, layer, 0, 0, 0, 1)
    fill_layer(config, 0, 3, 0, 5)

    # a wrapped distance would fall in the window here, a saturated one never does
    cases = [(100, 500, -128), (900, 500, 127), (0, 1023, 0), (1023, 0, 0), (0, 300, 0)]
    for ref_phi, far_phi, mean in cases:
        config.mean[0, 3, 0] = mean
        stubs = crossing([(3, 0, stub(far_phi))], layers=range(3), phi=ref_phi)
        result = api.classify(config, stubs)
        assert words(result) == [word(1, 3, ref_phi, 0), 0, 0], (ref_phi, far_phi, mean)


@kills("window_upper_64", "window_lower_65", "window_lower_63", "window_upper_62", "address_offset")
def test_window_edges(api):
    config = new_config(api)
    put(config, 0, 0, 0, 0, 0, 1)
    put(config, 0, 1, 0, -64, 0, 2)
    put(config, 0, 2, 0, 63, 0, 4)
    fill_layer(config, 0, 3, 0, 8)
    fill_layer(config, 0, 4, 0, 16)

    stubs = crossing([(0, 0, stub(500)), (1, 0, stub(436)), (2, 0, stub(563)),
                      (3, 0, stub(435)), (4, 0, stub(564))])
    result = api.classify(config, stubs)
    assert words(result) == [word(1, 3, 500, 0), 0, 0]
    assert int(by_ref(result)[0].sum) == 7


@kills("window_upper_64", "window_lower_65", "mean_added")
def test_window_edges_with_extreme_means(api):
    config = new_config(api)
    put(config, 0, 0, 0, 0, 0, 1)
    put(config, 0, 1, 0, 63, 0, 2)
    put(config, 0, 3, 0, -64, 0, 4)
    fill_layer(config, 0, 2, 0, 8)
    fill_layer(config, 0, 4, 0, 16)
    config.mean[0, 1:3, 0] = 127
    config.mean[0, 3:5, 0] = -128

    # distances 190, 191, -192, -193 give x = 63, 64, -64, -65
    stubs = crossing([(0, 0, stub(400)), (1, 0, stub(590)), (2, 0, stub(591)),
                      (3, 0, stub(208)), (4, 0, stub(207))])
    result = api.classify(config, stubs)
    assert words(result) == [word(1, 3, 400, 0), 0, 0]
    assert int(by_ref(result)[0].sum) == 7


@kills("mean_added", "mean_transposed")
def test_mean_is_subtracted(api):
    config = new_config(api)
    for layer in range(3):
        put(config, 0, layer, 0, 0, 0, 1)
    config.mean[0, 1, 0] = 30
    config.mean[0, 2, 0] = -30
    config.mean[0, 0, 1] = 99
    config.mean[0, 0, 2] = -99

    stubs = crossing([(0, 0, stub(500)), (1, 0, stub(530)), (2, 0, stub(470))])
    assert words(api.classify(config, stubs)) == [word(1, 3, 500, 0), 0, 0]


@kills("mean_triplet_0")
def test_each_triplet_has_own_mean_and_nearest_hit(api):
    config = new_config(api, triplets=2)
    for layer in range(4):
        put(config, 0, layer, 0, 0, 0, 1)
        put(config, 1, layer, 0, 0, 0, 1)
    put(config, 0, 5, 0, 0, 0, 1)
    put(config, 1, 5, 0, 0, 0, 1)
    put(config, 1, 6, 0, 0, 0, 1)
    config.mean[1, 5, 0] = 40

    # triplet 1 sees stub 1 of layer 5 at x = 0, triplet 0 sees stub 0 there
    stubs = crossing([(5, 1, stub(540))], layers=(0, 1, 2, 3, 5, 6), phi=500)
    candidate = by_ref(api.classify(config, stubs))[0]
    assert fields(candidate) == (4, 6, 6, 0x1C55, 500)


@kills("tie_stub_1", "nearest_before_window", "nearest_by_entry", "nearest_takes_invalid")
def test_nearest_hit(api):
    config = new_config(api)
    for layer in range(3):
        put(config, 0, layer, 0, 0, 0, 1)
    for x, value in ((-5, 10), (5, 20), (20, 30), (-64, 40)):
        put(config, 0, 5, 0, x, 0, value)

    # layer 5 stubs as (stub 0, stub 1), with the sum and mask bits 11:10 expected
    cases = [
        (stub(495), stub(505), 13, 0b01),
        (stub(505), stub(495), 23, 0b01),
        (stub(520), stub(495), 13, 0b11),
        (stub(564), stub(436), 43, 0b11),
        (stub(500, valid=0), stub(520), 33, 0b11),
        (stub(502), stub(495), 3, 0b00),
    ]
    for stub0, stub1, total, mask_bits in cases:
        stubs = crossing([(5, 0, stub0), (5, 1, stub1)], layers=range(3), phi=500)
        candidate = by_ref(api.classify(config, stubs))[0]
        assert int(candidate.sum) == total, (hex(stub0), hex(stub1))
        assert int(candidate.mask) == 0x15 | mask_bits << 10, (hex(stub0), hex(stub1))
        assert int(candidate.fired) == (3 if mask_bits == 0 else 4)


@kills("fired_zero_entry")
def test_fired_needs_nonzero_entry(api):
    config = new_config(api)
    config.pt_code[1], config.pt_code[2] = 0x11, 0x22
    for layer in (0, 1):
        put(config, 0, layer, 0, 0, 0, 1)
    for layer in range(4):
        put(config, 0, layer, 0, 0, 1, 1)

    result = api.classify(config, crossing(layers=range(5), phi=500))
    assert words(result) == [word(2, 4, 500, 0x22), 0, 0]
    assert int(by_ref(result)[0].mask) == 0x55


@kills("min_fired_2", "min_fired_4")
def test_three_fired_layers_needed(api):
    config = new_config(api)
    for layer in range(3):
        put(config, 0, layer, 0, 0, 0, 1)

    two = api.classify(config, crossing(layers=range(2), phi=500))
    assert words(two) == [0, 0, 0]
    assert by_ref(two) == {}

    three = api.classify(config, crossing(layers=range(3), phi=500))
    assert words(three) == [word(1, 3, 500, 0), 0, 0]


@kills("rank_sum_first")
def test_fired_ranks_before_sum(api):
    config = new_config(api)
    for layer in range(4):
        put(config, 0, layer, 0, 0, 0, 1)
    for layer in range(3):
        put(config, 0, layer, 0, 0, 1, 63)

    result = api.classify(config, crossing(layers=range(4), phi=500))
    assert fields(by_ref(result)[0]) == (1, 4, 4, 0x55, 500)


def two_muons(api, first, second):
    """Muon at 300 from reference layer 0 and muon at 700 from layer 3, as (class, entry)."""
    config = new_config(api, references=((0, 0), (3, 0)))
    for layer in (0, 1, 2):
        put(config, 0, layer, 0, 0, first[0] - 1, first[1])
    for layer in (3, 4, 5):
        put(config, 0, layer, 3, 0, second[0] - 1, second[1])
    stubs = crossing([(l, 0, stub(300)) for l in (0, 1, 2)] + [(l, 0, stub(700)) for l in (3, 4, 5)])
    return words(api.classify(config, stubs))


@kills("rank_ref_first")
def test_sum_ranks_before_reference_index(api):
    assert two_muons(api, (1, 2), (1, 5)) == [word(1, 3, 700, 0), word(1, 3, 300, 0), 0]


@kills("rank_class_first")
def test_reference_index_ranks_before_class(api):
    assert two_muons(api, (2, 5), (1, 5)) == [word(2, 3, 300, 0), word(1, 3, 700, 0), 0]


@kills("rank_high_class")
def test_lower_class_wins_ties(api):
    config = new_config(api, triplets=2)
    for layer in range(3):
        for j in range(3):
            put(config, 0, layer, 0, 0, j, 9)
        put(config, 1, layer, 0, 0, 0, 9)
    stubs = crossing(layers=range(3), phi=500)
    assert words(api.classify(config, stubs))[0] == word(1, 3, 500, 0)

    for layer in range(3):
        put(config, 0, layer, 0, 0, 0, 0)
        put(config, 0, layer, 0, 0, 1, 0)
    assert words(api.classify(config, stubs))[0] == word(3, 3, 500, 0)


@kills("first_valid_triplet", "triplet_limit_10", "pt_index_minus_1")
def test_best_pattern_over_triplets_with_eleventh(api):
    config = new_config(api, triplets=11)
    config.pt_code[10], config.pt_code[33], config.pt_code[32] = 0x0A, 0xE1, 0x20
    for layer in range(3):
        put(config, 3, layer, 0, 0, 0, 63)
    for layer in range(4):
        put(config, 10, layer, 0, 0, 2, 1)

    result = api.classify(config, crossing(layers=range(4), phi=500))
    assert words(result) == [word(33, 4, 500, 0xE1), 0, 0]
    assert fields(by_ref(result)[0]) == (33, 4, 4, 0x55, 500)


@kills("sum_9_bits")
def test_sum_is_ten_bits(api):
    config = new_config(api, references=((0, 0), (1, 1)))
    for layer in range(12):
        put(config, 0, layer, 0, 0, 0, 63)
        put(config, 0, layer, 1, 0, 0, 30)
    stubs = crossing([(l, 0, stub(200)) for l in range(12)] + [(l, 1, stub(800)) for l in range(12)])

    result = api.classify(config, stubs)
    assert {k: fields(c) for k, c in by_ref(result).items()} == {
        0: (1, 12, 756, 0x555555, 200), 1: (1, 12, 360, 0xFFFFFF, 800)}
    assert words(result) == [word(1, 12, 200, 0), word(1, 12, 800, 0), 0]


@kills("ghost_pairwise", "ghost_none")
def test_ghost_busting_is_greedy(api):
    config = new_config(api, references=((0, 0), (1, 0), (2, 0)))
    config.pt_code[1:4] = (0x31, 0x32, 0x33)
    for layer in (0, 1, 2, 3, 4):
        put(config, 0, layer, 0, 0, 0, 10)
    for layer in (4, 5, 6, 7):
        put(config, 0, layer, 1, 0, 1, 10)
    for layer in (7, 8, 9):
        put(config, 0, layer, 2, 0, 2, 10)

    # the ghost from layer 1 shares layer 4 with the first muon and layer 7 with the second
    result = api.classify(config, crossing(layers=range(12), phi=500))
    assert {k: fields(c) for k, c in by_ref(result).items()} == {
        0: (1, 5, 50, 0x155, 500), 1: (2, 4, 40, 0x5500, 500), 2: (3, 3, 30, 0x54000, 500)}
    assert words(result) == [word(1, 5, 500, 0x31), word(3, 3, 500, 0x33), 0]


@kills("ghost_layer_only")
def test_same_layer_other_stub_is_not_shared(api):
    config = new_config(api, references=((0, 0), (1, 1)))
    for layer in (0, 2, 3, 5):
        put(config, 0, layer, 0, 0, 0, 10)
    for layer in (1, 5):
        put(config, 0, layer, 1, 0, 1, 5)
    for layer in (6, 7):
        put(config, 0, layer, 1, -20, 1, 5)

    stubs = crossing([(1, 1, stub(520)), (5, 1, stub(520))], layers=range(8), phi=500)
    result = api.classify(config, stubs)
    assert {k: fields(c) for k, c in by_ref(result).items()} == {
        0: (1, 4, 40, 0x451, 500), 1: (2, 4, 20, 0x5C0C, 520)}
    assert words(result) == [word(1, 4, 500, 0), word(2, 4, 520, 0), 0]


@kills("mask_all_hits", "mask_any_class")
def test_unfired_hit_is_not_shared(api):
    config = new_config(api, references=((0, 0), (4, 0)))
    for layer in (0, 1, 2, 3):
        put(config, 0, layer, 0, 0, 0, 10)
    for layer in (4, 5, 6):
        put(config, 0, layer, 4, 0, 0, 10)
    put(config, 0, 3, 4, 0, 1, 10)

    result = api.classify(config, crossing(layers=range(12), phi=500))
    assert int(by_ref(result)[1].mask) == 0x1500
    assert words(result) == [word(1, 4, 500, 0), word(1, 3, 500, 0), 0]


def four_muons(api, layer_sets):
    """Reference hits from layers 0 to 3, each firing its layer set with entries 4, 3, 2, 1."""
    config = new_config(api, triplets=2, references=[(k, 0) for k in range(4)])
    for k, layers in enumerate(layer_sets):
        triplet, j = divmod(k, 3)
        for layer in layers:
            put(config, triplet, layer, k, 0, j, 4 - k)
    return words(api.classify(config, crossing(layers=range(12), phi=500)))


@kills("output_lowest_three")
def test_at_most_three_outputs(api):
    disjoint = four_muons(api, [(0, 4, 8), (1, 5, 9), (2, 6, 10), (3, 7, 11)])
    assert disjoint == [word(1, 3, 500, 0), word(2, 3, 500, 0), word(3, 3, 500, 0)]


@kills("truncate_before_ghost", "ghost_none")
def test_fourth_candidate_fills_dropped_place(api):
    ghost = four_muons(api, [(0, 4, 8), (1, 4, 9), (2, 6, 10), (3, 7, 11)])
    assert ghost == [word(1, 3, 500, 0), word(3, 3, 500, 0), word(4, 3, 500, 0)]


@kills("pt_index_minus_1", "pt_for_empty")
def test_pt_code_lookup_and_empty_words(api):
    config = new_config(api, triplets=2)
    config.pt_code[:] = np.arange(0x40, 0x80)
    config.pt_code[0] = 0xFF
    for layer in range(3):
        put(config, 1, layer, 0, 0, 1, 1)

    assert words(api.classify(config, crossing(layers=range(3), phi=500))) == [word(5, 3, 500, 0x45), 0, 0]

    empty = api.classify(config, crossing())
    assert words(empty) == [0, 0, 0]
    assert by_ref(empty) == {}


@kills("many_shift", "many_tie_stub_1", "many_distance_wrap")
def test_classify_many_matches_classify(api):
    rng = np.random.default_rng(11)
    config = api.Config(3)
    config.pattern[...] = rng.integers(0, 1 << 18, size=(3, 12, 1024)) & rng.choice(
        [0, 0x3F, 0xFC0, 0x3F000, 0x3FFFF], size=(3, 12, 1024))
    config.mean[...] = rng.integers(-20, 21, size=(3, 12, 8))
    config.mean[0] = 0
    config.pt_code[...] = rng.integers(0, 256, size=64)
    config.priority[...] = np.arange(16, 32)
    config.priority[[3, 9]] = 0

    # make two tracks per crossing with some stubs missing
    count = 400
    stubs = np.zeros((count, 12, 2), dtype=np.int64)
    for n in range(count // 2):
        for s in range(2):
            phi = int(rng.integers(0, 1024)) + rng.integers(-25, 26, size=12)
            valid = rng.random(12) < 0.8
            stubs[n, :, s] = np.where(valid, 0x8000 | np.clip(phi, 0, 1023), 0)

    # mirror stub 1 about the reference hit so that ties are common
    for n in range(count // 2, count):
        centre = int(rng.integers(64, 960))
        offset = rng.integers(0, 64, size=12)
        stubs[n, :, 0] = 0x8000 | centre + offset
        stubs[n, :, 1] = 0x8000 | centre - offset
        stubs[n, 0, 0] = 0x8000 | centre

    print(f"classify_many on {count} crossings")
    many = np.asarray(api.classify_many(config, stubs))
    assert many.shape == (count, 3)
    single = np.array([words(api.classify(config, stubs[n])) for n in range(count)])
    mismatches = np.flatnonzero((many.astype(np.int64) != single).any(axis=1))
    assert mismatches.size == 0, f"crossings {mismatches[:10].tolist()} differ"
    assert (single[:, 1] != 0).sum() > 20

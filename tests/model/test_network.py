# pT and impact-parameter network

import numpy as np

from support import crossing, kills, priority_entry, put, stub, word, words


def displaced_config(api, triplets=1, references=((0, 0),)):
    config = api.Config(triplets, image=1)
    config.pattern[...] = 0
    config.mean[...] = 0
    config.pt_code[...] = 0
    config.priority[...] = 0
    for entry, (layer, stub_index) in enumerate(references):
        config.priority[entry] = priority_entry(layer, stub_index)
    return config


@kills("network_default_nonzero")
def test_images_and_default_weights(api):
    assert api.Config(10).network is None
    config = displaced_config(api)
    network = config.network
    for name, shape in (("w1", (7, 12)), ("b1", (7,)), ("w2", (2, 7)), ("b2", (2,))):
        assert np.shape(getattr(network, name)) == shape
        assert not np.any(getattr(network, name))

    # zero weights leave the charge bit and nothing else
    config.pt_code[1] = 0x9C
    for layer in range(3):
        put(config, 0, layer, 0, 0, 0, 1)
    assert words(api.classify(config, crossing(layers=range(3), phi=500))) == [word(1, 3, 500, 0x80), 0, 0]


@kills("network_hidden_shift_6", "network_output_shift_7", "network_round_shift",
       "network_bias_after_shift", "network_no_relu", "network_input_stub_0", "network_unfired_layers",
       "network_no_charge")
def test_hand_computed_candidate(api):
    config = displaced_config(api)
    config.pt_code[1] = 0x85
    for layer, x in ((0, 0), (1, 20), (2, -30), (3, 3)):
        put(config, 0, layer, 0, x, 0, 1)

    # layer 2 fires on stub 1 (stub 0 is outside the window), layer 5 has a stub but no entry
    stubs = crossing([(0, 0, stub(500)), (1, 0, stub(520)), (2, 0, stub(600)), (2, 1, stub(470)),
                      (3, 0, stub(503)), (5, 0, stub(510))])
    network = config.network
    network.w1[0, 1], network.w1[0, 2], network.b1[0] = 3, -2, 100
    network.w1[1, 3], network.w1[1, 1], network.w1[1, 5], network.b1[1] = 100, -50, 7, 5000
    network.w1[2, 2], network.b1[2] = 127, -1000
    network.w2[0, :3], network.b2[0] = (10, 20, 30), 100
    network.w2[1, 1], network.b2[1] = 9, -50

    # x = (0, 20, -30, 3, 0, ...), a = (220, 4300, -4810), g = (1, 33, 0),
    # y = (770, 247), so pT magnitude 12 and ip 3
    result = api.classify(config, stubs)
    assert words(result) == [word(1, 4, 500, 0x8C, 3), 0, 0]


@kills("network_hidden_cap_127", "network_pt_cap_255", "network_ip_wraps", "network_no_relu")
def test_clamps(api):
    network = displaced_config(api).network
    x = [190, -192] + [0] * 10

    # a0 = 127 * 190 + 32767 saturates g0 at 255, a1 is negative
    network.w1[0, 0], network.b1[0] = 127, 32767
    network.w1[1, 1], network.b1[1] = 127, -32768
    network.w2[0, 0], network.b2[0] = 127, 32767
    network.w2[1, 0] = 127
    high = api.evaluate(network, x)
    assert (high.pt_mag, high.ip) == (127, 15)

    # g0 alone through unit weights: y = 255 gives 3, and g1 adds nothing
    network.w2[0, :2], network.b2[0] = (1, 1), 0
    network.w2[1, :2], network.b2[1] = (1, 100), -64
    low = api.evaluate(network, x)
    assert (low.pt_mag, low.ip) == (3, 2)

    network.b2[:] = -32768
    assert (api.evaluate(network, x).pt_mag, api.evaluate(network, x).ip) == (0, 0)


@kills("network_input_wraps", "network_input_stub_0", "network_unfired_layers")
def test_features(api):
    stubs = crossing([(1, 0, stub(1000)), (2, 0, stub(0)), (3, 0, stub(90)), (3, 1, stub(130)),
                      (4, 0, stub(150)), (7, 0, stub(100, valid=0)), (7, 1, stub(101))])

    # layers 1 and 2 against references 100 and 1000 saturate, layer 3 takes stub 1,
    # layer 4 has a stub but did not fire, layer 7 fires on stub 1
    mask = 0b01 << 2 | 0b11 << 6 | 0b11 << 14
    assert list(api.features(stubs, 100, mask | 0b01 << 4)) == [0, 255, -100, 30, 0, 0, 0, 1, 0, 0, 0, 0]
    assert list(api.features(stubs, 1000, 0b01 << 4)) == [0, 0, -256, 0, 0, 0, 0, 0, 0, 0, 0, 0]


@kills("network_reference_layer_0")
def test_reference_is_the_candidate_phi(api):
    config = displaced_config(api, references=((3, 0),))
    for layer, x in ((3, 0), (4, 10), (5, -10)):
        put(config, 0, layer, 3, x, 0, 1)
    network = config.network
    network.w1[0, 4] = 64
    network.w2[0, 0] = 64

    # x4 = 10 gives a0 = 640, g0 = 5 and pT magnitude 5. Layer 0 holds an unrelated stub.
    stubs = crossing([(0, 0, stub(700)), (3, 0, stub(400)), (4, 0, stub(410)), (5, 0, stub(390))])
    assert words(api.classify(config, stubs)) == [word(1, 3, 400, 5), 0, 0]


@kills("network_empty_candidate")
def test_empty_candidates_stay_zero(api):
    config = displaced_config(api)
    config.network.b2[:] = 640
    for layer in range(3):
        put(config, 0, layer, 0, 0, 0, 1)
    assert words(api.classify(config, crossing())) == [0, 0, 0]
    assert words(api.classify(config, crossing(layers=range(3), phi=500))) == [word(1, 3, 500, 10, 10), 0, 0]


@kills("network_first_mask")
def test_each_candidate_has_its_own_inputs(api):
    config = displaced_config(api, references=((0, 0), (3, 0)))
    for layer in (0, 1, 2):
        put(config, 0, layer, 0, 0, 0, 9)
    for layer, x in ((3, 0), (4, 20), (5, 0)):
        put(config, 0, layer, 3, x, 0, 9)
    network = config.network
    network.w1[0, 4] = 64
    network.w2[0, 0] = 64

    # the second candidate sees x4 = 20, so g0 = 10 and pT magnitude 10
    stubs = crossing([(layer, 0, stub(300)) for layer in (0, 1, 2)]
                     + [(3, 0, stub(700)), (4, 0, stub(720)), (5, 0, stub(700))])
    assert words(api.classify(config, stubs)) == [word(1, 3, 300, 0), word(1, 3, 700, 10), 0]


@kills("many_network_first_mask")
def test_classify_many_matches_classify_with_network(api):
    rng = np.random.default_rng(12)
    config = api.Config(2, image=1)
    config.pattern[...] = rng.integers(0, 1 << 18, size=(2, 12, 1024)) & rng.choice(
        [0, 0x3F, 0xFC0, 0x3F000, 0x3FFFF], size=(2, 12, 1024))
    config.mean[...] = rng.integers(-20, 21, size=(2, 12, 8))
    config.pt_code[...] = rng.integers(0, 256, size=64)
    config.priority[...] = np.arange(16, 32)
    network = config.network
    network.w1[...] = rng.integers(-128, 128, size=(7, 12))
    network.b1[...] = rng.integers(-32768, 32768, size=7)
    network.w2[...] = rng.integers(-128, 128, size=(2, 7))
    network.b2[...] = rng.integers(-4096, 4096, size=2)

    # two or three clustered tracks per crossing with some stubs missing
    count = 200
    stubs = np.zeros((count, 12, 2), dtype=np.int64)
    for n in range(count):
        for s in range(2):
            phi = int(rng.integers(0, 1024)) + rng.integers(-30, 31, size=12)
            valid = rng.random(12) < 0.8
            stubs[n, :, s] = np.where(valid, 0x8000 | np.clip(phi, 0, 1023), 0)

    print(f"classify_many with the network on {count} crossings")
    many = np.asarray(api.classify_many(config, stubs))
    single = np.array([words(api.classify(config, stubs[n])) for n in range(count)])
    mismatches = np.flatnonzero((many.astype(np.int64) != single).any(axis=1))
    assert mismatches.size == 0, f"crossings {mismatches[:10].tolist()} differ"
    assert (single[:, 1] != 0).sum() > 20
    assert len({int(w) & 0xFFF for w in single[:, :2].ravel() if w}) > 20

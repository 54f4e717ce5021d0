# Test helpers

import numpy as np

LAYERS = 12


def kills(*defects):
    def mark(function):
        function.defects = defects
        return function
    return mark


def stub(phi, quality=0, valid=1):
    return valid << 15 | quality << 10 | phi


def priority_entry(layer, stub_index, enable=1):
    return enable << 4 | layer << 1 | stub_index


def word(cls, fired, phi, pt, ip=0):
    return cls << 26 | fired << 22 | phi << 12 | pt << 4 | ip


def bits(value, width):
    return [(value >> i) & 1 for i in range(width - 1, -1, -1)]


def crc_bitwise(message, initial=0xFF):
    crc = initial
    for bit in message:
        feedback = (crc >> 7 & 1) ^ bit
        crc = (crc << 1 & 0xFF) ^ (0x07 if feedback else 0)
    return crc


def frame_message(bx, data):
    return bits(bx & 0xF, 4) + bits(data, 96)


def crossing(hits=(), phi=None, layers=()):
    """Stub words from (layer, stub, word) triples, plus stub 0 at phi in every listed layer."""
    stubs = np.zeros((LAYERS, 2), dtype=np.int64)
    for layer in layers:
        stubs[layer, 0] = stub(phi)
    for layer, stub_index, value in hits:
        stubs[layer, stub_index] = value
    return stubs


def new_config(api, triplets=1, references=((0, 0),)):
    config = api.Config(triplets)
    config.pattern[...] = 0
    config.mean[...] = 0
    config.pt_code[...] = 0
    config.priority[...] = 0
    for entry, (layer, stub_index) in enumerate(references):
        config.priority[entry] = priority_entry(layer, stub_index)
    return config


def put(config, triplet, layer, ref_layer, x, cls_in_triplet, value):
    assert -64 <= x <= 63
    address = ref_layer << 7 | (x + 64)
    shift = 6 * cls_in_triplet
    old = int(config.pattern[triplet, layer, address])
    config.pattern[triplet, layer, address] = old & ~(0x3F << shift) | value << shift


def fill(config, triplet, layer, ref_layer, cls_in_triplet, value):
    for x in range(-64, 64):
        put(config, triplet, layer, ref_layer, x, cls_in_triplet, value)


def fill_layer(config, triplet, layer, cls_in_triplet, value):
    """Entry at every address, so that a stub outside the window fires wherever it reads."""
    config.pattern[triplet, layer, :] = value << 6 * cls_in_triplet


def words(result):
    values = [int(w) for w in result.words]
    assert len(values) == 3
    return values


def by_ref(result):
    present = [c for c in result.candidates if c is not None]
    table = {int(c.ref): c for c in present}
    assert len(table) == len(present), "two candidates with one reference hit"
    return table


def fields(candidate):
    return (int(candidate.cls), int(candidate.fired), int(candidate.sum),
            int(candidate.mask), int(candidate.phi))

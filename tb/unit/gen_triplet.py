#!/usr/bin/env python3
# Pattern triplet vectors

import argparse
import os

import numpy as np

import reference as ref

CROSSING, WRITE, READ, IDLE = 0, 1, 2, 3
EMPTY_LANE = (0, {})


class Stream:
    def __init__(self, triplet):
        self.triplet = triplet
        self.pattern = [[0] * 1024 for _ in range(ref.LAYERS)]
        self.mean = [[0] * ref.REF_LAYERS for _ in range(ref.LAYERS)]
        self.items = []
        self.crossings = 0

    def write_pattern(self, layer, address, word):
        self.pattern[layer][address] = word & 0x3FFFF
        self.items.append((WRITE, ref.pattern_address(self.triplet, layer, address), word & 0x3FFFF))

    def write_entries(self, layer, ref_layer, x, entries):
        word = entries[0] | (entries[1] << 6) | (entries[2] << 12)
        self.write_pattern(layer, ref.ram_address(ref_layer, x), word)

    def write_mean(self, layer, ref_layer, value):
        self.mean[layer][ref_layer] = value
        self.items.append((WRITE, ref.mean_address(self.triplet, layer, ref_layer), value & 0xFF))

    def read_pattern(self, layer, address):
        self.items.append((READ, ref.pattern_address(self.triplet, layer, address),
                           self.pattern[layer][address], 0x3FFFF))

    def read_mean(self, layer, ref_layer):
        self.items.append((READ, ref.mean_address(self.triplet, layer, ref_layer),
                           self.mean[layer][ref_layer] & 0xFF, 0xFF))

    def idle(self):
        self.items.append((IDLE,))

    def lane_inputs(self, lane):
        ref_layer, hits = lane
        return ref_layer, [hits.get(layer, ((0, 0), (0, 0))) for layer in range(ref.LAYERS)]

    def crossing(self, slot0, slot1):
        """slot0, slot1: (lane 0, lane 1), each lane (ref_layer, {layer: ((v, d), (v, d))})."""
        records = []
        for lanes in (slot0, slot1):
            inputs = [self.lane_inputs(lane) for lane in lanes]
            expect = 0
            for lane, (ref_layer, hits) in enumerate(inputs):
                best = ref.triplet_lane(self.pattern, self.mean, ref_layer, hits)
                expect |= ref.best_word(*best) << (47 * lane)
            hit_valid, distance = ref.pack_hits([hits for _, hits in inputs])
            ref_layers = inputs[0][0] | (inputs[1][0] << 3)
            records.append((ref_layers, hit_valid, distance, expect))
        self.items.append((CROSSING, records))
        self.crossings += 1
        return records

    def lane_result(self, lane):
        ref_layer, hits = self.lane_inputs(lane)
        return ref.triplet_lane(self.pattern, self.mean, ref_layer, hits)


def random_entries(rng):
    entries = rng.integers(1, 64, 3)
    entries[rng.random(3) < 0.25] = 0
    return [int(e) for e in entries]


def random_word(rng):
    entries = random_entries(rng)
    return entries[0] | (entries[1] << 6) | (entries[2] << 12)


def load_tables(stream, rng):
    for layer in range(ref.LAYERS):
        for ref_layer in range(ref.REF_LAYERS):
            stream.write_mean(layer, ref_layer, int(rng.integers(-128, 128)))
    for layer in range(ref.LAYERS):
        for address in range(1024):
            stream.write_pattern(layer, address, random_word(rng))


def hit_at(stream, layer, ref_layer, x):
    """Distance that lands at window offset x for this layer, saturated like the prep unit."""
    return ref.saturate(stream.mean[layer][ref_layer] + x, -256, 255)


def probe(stream):
    # Fire four layers of lane 0 in slot 0 and nothing else
    ref_layer = 4
    hits = {}
    for layer in range(4):
        stream.write_entries(layer, ref_layer, 0, [9, 9, 9])
        hits[layer] = ((1, hit_at(stream, layer, ref_layer, 0)), (0, 0))
    records = stream.crossing(((ref_layer, hits), EMPTY_LANE), (EMPTY_LANE, EMPTY_LANE))
    assert records[0][3] >> 46 & 1


def window_edges(stream):
    lanes = []
    for stub, ref_layer in ((0, 5), (1, 6)):
        hits = {}
        for layer in range(8):
            stream.write_mean(layer, ref_layer, 10 - 20 * stub)
        # In at -64 and 63, out at -65 and 64, which alias to addresses 127 and 0
        for layer, x in enumerate((-64, 63, -65, 64)):
            stream.write_entries(layer, ref_layer, -64, [1, 2, 3])
            stream.write_entries(layer, ref_layer, 63, [4, 5, 6])
            pair = [(0, 0), (0, 0)]
            pair[stub] = (1, hit_at(stream, layer, ref_layer, x))
            hits[layer] = tuple(pair)
        for layer in range(4, 7):
            stream.write_entries(layer, ref_layer, 0, [7, 8, 9])
            hits[layer] = ((1, hit_at(stream, layer, ref_layer, 0)),) * 2
        lanes.append((ref_layer, hits))
    stream.crossing(tuple(lanes), (EMPTY_LANE, lanes[0]))


def ties_and_choice(stream):
    ref_layer = 1
    for layer in range(12):
        stream.write_mean(layer, ref_layer, [0, 17, -33, 100, -100, 5, 0, 0, 0, 0, 0, 0][layer])
    hits = {}

    # Keep stub 0 on equal |x|, either sign
    for layer, (x0, x1) in ((0, (-7, 7)), (1, (9, -9))):
        stream.write_entries(layer, ref_layer, x0, [10, 11, 12])
        stream.write_entries(layer, ref_layer, x1, [20, 21, 22])
        hits[layer] = ((1, hit_at(stream, layer, ref_layer, x0)),
                       (1, hit_at(stream, layer, ref_layer, x1)))

    # Keep stub 1 when stub 0 is closer in d but outside the window
    stream.write_entries(3, ref_layer, 20, [30, 31, 32])
    hits[3] = ((1, 0), (1, 120))
    stream.write_entries(4, ref_layer, -50, [33, 34, 35])
    hits[4] = ((1, -150), (1, 0))

    # Ignore a nearer stub that is not valid
    stream.write_entries(5, ref_layer, 0, [1, 1, 1])
    stream.write_entries(5, ref_layer, 30, [40, 41, 42])
    hits[5] = ((0, hit_at(stream, 5, ref_layer, 0)), (1, hit_at(stream, 5, ref_layer, 30)))

    # Keep the nearer stub even when its entry is zero and the other is not
    stream.write_entries(6, ref_layer, 2, [0, 0, 0])
    stream.write_entries(6, ref_layer, 10, [50, 50, 50])
    hits[6] = ((1, hit_at(stream, 6, ref_layer, 10)), (1, hit_at(stream, 6, ref_layer, 2)))

    # Fire only classes 1 and 2 on a partly zero word
    stream.write_entries(7, ref_layer, -3, [0, 7, 7])
    hits[7] = ((1, hit_at(stream, 7, ref_layer, -3)), (0, 0))

    lane = (ref_layer, hits)
    assert stream.lane_result(lane) == (1, 2, 6, 140, 0x4DC5)
    stream.crossing((lane, EMPTY_LANE), (EMPTY_LANE, lane))


def saturation(stream):
    ref_layer = 7
    hits = {}
    cases = [(63, 255), (-63, -256), (127, 255), (-128, -256), (-128, 255), (127, -256),
             (-1, 255), (0, -256)]
    for layer, (mean, d) in enumerate(cases):
        stream.write_mean(layer, ref_layer, mean)
        x = d - mean
        alias = ((x + 64) & 0x7F) - 64
        stream.write_entries(layer, ref_layer, alias, [60, 61, 62])
        hits[layer] = ((1, d), (0, 0))
    for layer in range(8, 11):
        stream.write_mean(layer, ref_layer, 0)
        stream.write_entries(layer, ref_layer, 1, [3, 3, 3])
        hits[layer] = ((0, 0), (1, 1))
    stream.crossing(((ref_layer, hits), (ref_layer, hits)), (EMPTY_LANE, EMPTY_LANE))


def fired_counts(stream):
    ref_layer = 2
    for layer in range(12):
        stream.write_mean(layer, ref_layer, 0)
        stream.write_entries(layer, ref_layer, 5, [63, 63, 63])

    def layers(count):
        return (ref_layer, {layer: ((1, 5), (0, 0)) for layer in range(count)})

    # Two fired is not a pattern, three is, twelve gives the largest sum
    stream.crossing((layers(2), layers(3)), (layers(12), layers(0)))


def ranking(stream):
    ref_layer = 3
    for layer in range(12):
        stream.write_mean(layer, ref_layer, 0)
    lanes = []
    tables = [
        # Fired count beats sum: class 0 fires 4 with 1 each, class 1 fires 3 with 63
        [[1, 63, 0], [1, 63, 0], [1, 63, 0], [1, 0, 0]],
        # Sum beats class: class 2 has the larger sum
        [[10, 10, 11], [10, 10, 10], [10, 10, 10]],
        # Equal fired and sum: class 0 wins
        [[20, 20, 20], [20, 20, 20], [20, 20, 20]],
        # Class 0 weaker, classes 1 and 2 tie: class 1 wins
        [[0, 5, 5], [5, 5, 5], [5, 5, 5], [5, 5, 5]],
    ]
    for index, entries in enumerate(tables):
        hits = {}
        for layer, triple in enumerate(entries):
            x = 11 * index - 20
            stream.write_entries(layer, ref_layer, x, triple)
            hits[layer] = ((1, x), (1, x + 40))
        lanes.append((ref_layer, hits))
        assert stream.lane_result(lanes[-1])[0] == 1
    stream.crossing((lanes[0], lanes[1]), (lanes[2], lanes[3]))


def write_between(stream):
    ref_layer = 0
    for layer in range(4):
        stream.write_mean(layer, ref_layer, 0)
        stream.write_entries(layer, ref_layer, 12, [4, 4, 4])
    lane = (ref_layer, {layer: ((1, 12), (0, 0)) for layer in range(4)})
    slots = ((lane, lane), (lane, lane))
    stream.idle()
    before = stream.crossing(*slots)

    # Change a pattern word in the slot 2 between two crossings
    stream.write_entries(2, ref_layer, 12, [0, 40, 4])
    after = stream.crossing(*slots)
    assert before[0][3] != after[0][3]

    # Move a hit out of the window with the mean
    stream.idle()
    stream.write_mean(1, ref_layer, 100)
    moved = stream.crossing(*slots)
    assert moved[0][3] != after[0][3]

    # Back to back, two writes that each matter
    stream.write_mean(1, ref_layer, 0)
    stream.crossing(*slots)
    stream.write_entries(0, ref_layer, 12, [0, 0, 0])
    stream.crossing(*slots)


def random_lane(stream, rng):
    ref_layer = int(rng.integers(0, 8))
    if rng.random() < 0.08:
        return (ref_layer, {})
    hits = {}
    active = rng.random() < rng.random()
    for layer in range(ref.LAYERS):
        if rng.random() > (0.9 if active else 0.5):
            continue
        pair = []
        x0 = None
        for stub in range(2):
            valid = int(rng.random() < 0.75)
            mode = rng.random()
            if stub == 1 and x0 is not None and mode < 0.1:
                x = -x0
            elif mode < 0.65:
                x = int(rng.integers(-72, 72))
            elif mode < 0.8:
                x = int(rng.choice([-65, -64, 63, 64, -192, -193, 191, 192, 128, -129]))
            else:
                x = None
            if x is None:
                d = int(rng.integers(-256, 256))
            else:
                d = hit_at(stream, layer, ref_layer, x)
            x0 = x
            pair.append((valid, d))
        hits[layer] = tuple(pair)
    return (ref_layer, hits)


def random_phase(stream, rng, count):
    previous = None
    while stream.crossings < count:
        roll = rng.random()
        if previous is not None and roll < 0.05:
            # Repeat a crossing after changing something it used
            lane = previous[0][0]
            ref_layer, hits = lane
            if hits and rng.random() < 0.7:
                layer = int(rng.choice(list(hits)))
                kept = ref.nearest_hit(hits[layer], stream.mean[layer][ref_layer])
                x = kept[1] if kept else 0
                stream.write_entries(layer, ref_layer, x, random_entries(rng))
            else:
                layer = int(rng.integers(0, ref.LAYERS))
                stream.write_mean(layer, ref_layer, int(rng.integers(-128, 128)))
            stream.crossing(*previous)
            continue
        if roll < 0.08:
            stream.write_pattern(int(rng.integers(0, ref.LAYERS)), int(rng.integers(0, 1024)),
                                 random_word(rng))
        elif roll < 0.10:
            stream.read_pattern(int(rng.integers(0, ref.LAYERS)), int(rng.integers(0, 1024)))
        elif roll < 0.11:
            stream.read_mean(int(rng.integers(0, ref.LAYERS)), int(rng.integers(0, 8)))
        elif roll < 0.12:
            stream.idle()
        previous = ((random_lane(stream, rng), random_lane(stream, rng)),
                    (random_lane(stream, rng), random_lane(stream, rng)))
        stream.crossing(*previous)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2500)
    parser.add_argument("--triplet", type=int, default=3)
    parser.add_argument("--plant-error", action="store_true")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    stream = Stream(args.triplet)

    # Load and read back
    load_tables(stream, rng)
    for _ in range(64):
        stream.read_pattern(int(rng.integers(0, ref.LAYERS)), int(rng.integers(0, 1024)))
    for _ in range(16):
        stream.read_mean(int(rng.integers(0, ref.LAYERS)), int(rng.integers(0, 8)))

    # Directed cases, depth probe first
    probe(stream)
    window_edges(stream)
    ties_and_choice(stream)
    saturation(stream)
    fired_counts(stream)
    ranking(stream)
    write_between(stream)
    directed = stream.crossings

    random_phase(stream, rng, directed + args.count)

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "triplet.hex")
    # Flip the valid bit of lane 0 in the first directed crossing after the probe
    if args.plant_error:
        crossings = [index for index, item in enumerate(stream.items) if item[0] == CROSSING]
        records = stream.items[crossings[1]][1]
        ref_layers, hit_valid, distance, expect = records[0]
        records[0] = (ref_layers, hit_valid, distance, expect ^ (1 << 46))
        with open(os.path.join(args.out, "triplet.where"), "w") as where:
            where.write(f"mismatch on line {crossings[1] + 2} slot 0 lane 0\n")

    with open(path, "w") as out:
        out.write(f"{len(stream.items)}\n")
        for item in stream.items:
            if item[0] == CROSSING:
                fields = []
                for ref_layers, hit_valid, distance, expect in item[1]:
                    fields.append(f"{ref_layers:02x} {hit_valid:012x} {distance:0108x} {expect:024x}")
                out.write(f"{CROSSING} " + " ".join(fields) + "\n")
            elif item[0] == WRITE:
                out.write(f"{WRITE} {item[1]:06x} {item[2]:08x}\n")
            elif item[0] == READ:
                out.write(f"{READ} {item[1]:06x} {item[2]:08x} {item[3]:08x}\n")
            else:
                out.write(f"{IDLE}\n")
    print(f"gen_triplet: {len(stream.items)} items, {stream.crossings} crossings "
          f"({directed} directed) to {path}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Network vectors

import argparse
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
from otf import classifier, formats, synth, tables  # noqa: E402
from otf import network as net  # noqa: E402

CROSSING, WRITE, READ, RESET, CLEAR = range(5)

LAYERS = 12
HIDDEN = net.HIDDEN
OUTPUTS = net.OUTPUTS
FITTED_TABLES = os.path.join(ROOT, "tests", "cases", "tables", "displaced10.txt")

# Timing limits of the specification, in engine cycles
SPACING = 3
ANSWER_LAST = 10
BUS_SPACING = ANSWER_LAST + 1
CLEAR_WINDOW = ANSWER_LAST
NETWORK_LATENCY = 10

REGISTERS = {address: bits for address, _, bits in net.Network().registers()}
UNLISTED = [address for address in range(0x002000, 0x002100) if address not in REGISTERS]


def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def register_value(network, address):
    offset = address - 0x002000
    if 0 <= offset < 0x80 and offset % 16 <= LAYERS:
        h, index = divmod(offset, 16)
        return field(network.w1[h, index], 8) if index < LAYERS else field(network.b1[h], 16)
    if 0x80 <= offset < 0x90:
        k, index = divmod(offset - 0x80, 8)
        return field(network.w2[k, index], 8) if index < HIDDEN else field(network.b2[k], 16)
    raise KeyError(address)


def refused(address, data):
    return address not in REGISTERS or data >> REGISTERS[address] != 0


def changed(network, address, value):
    other = network.copy()
    if not other.store(address, field(value, REGISTERS[address])):
        raise ValueError(f"{address:06x} is no weight register")
    return other


class Crossing:
    def __init__(self, candidates, phis, charge):
        self.candidates = candidates
        self.phis = np.asarray(phis, dtype=np.int64)
        self.charge = int(charge)

    def words(self, network, outputs=None):
        result = 0
        for j, candidate in enumerate(self.candidates):
            if candidate is None:
                continue
            x = net.features(self.phis, candidate["phi"], candidate["mask"])
            output = net.evaluate(network, x)
            if outputs is not None:
                outputs.append((candidate, output))
            pt = net.pt_field((self.charge >> j & 1) << 7, output.pt_mag)
            word = formats.pack_candidate(candidate["cls"], candidate["fired"], candidate["phi"], pt,
                                          output.ip)
            result |= word << (32 * j)
        return result

    def packed(self):
        if self.phis.min() < 0 or self.phis.max() > 1023:
            raise ValueError("stub phi outside 0 to 1023")
        candidates = 0
        for j, candidate in enumerate(self.candidates):
            if candidate is None:
                continue
            value = ((candidate["mask"] << 21) | (candidate["cls"] << 15) | (candidate["fired"] << 11)
                     | (candidate["phi"] << 1) | 1)
            candidates |= value << (45 * j)
        phis = 0
        for layer in range(LAYERS):
            for stub in range(2):
                phis |= int(self.phis[layer, stub]) << (10 * (2 * layer + stub))
        return candidates, phis


# Random candidates and crossings

def fired_count(rng):
    roll = rng.random()
    if roll < 0.15:
        return LAYERS
    if roll < 0.35:
        return 3
    return int(rng.integers(3, LAYERS + 1))


EDGES = (-1023, -600, -300, -257, -256, -255, -193, -192, 190, 191, 254, 255, 256, 300, 600, 1023)


def distances(rng, style, phi, count):
    # Window distances, any phi, or the edges of the window and of saturation
    window = rng.integers(max(-192, -phi), min(190, 1023 - phi) + 1, size=count)
    if style == "window":
        return window
    anywhere = rng.integers(0, 1024, size=count) - phi
    edges = [d for d in EDGES if 0 <= phi + d <= 1023]
    edge = rng.choice(edges, size=count)
    if style == "any":
        return anywhere
    if style == "edge":
        return edge
    roll = rng.random(count)
    return np.where(roll < 0.7, window, np.where(roll < 0.85, anywhere, edge))


def random_crossing(rng, style="mixed", valid=None):
    phis = rng.integers(0, 1024, size=(LAYERS, 2))
    used = np.zeros((LAYERS, 2), dtype=bool)
    if valid is None:
        roll = rng.random()
        count = 0 if roll < 0.05 else 1 if roll < 0.2 else 2 if roll < 0.45 else 3
        valid = [j < count for j in range(3)]
        if count == 2 and rng.random() < 0.1:
            valid = [True, False, True]
    candidates = []
    for j in range(3):
        if not valid[j]:
            candidates.append(None)
            continue
        phi = int(rng.integers(0, 1024))
        fired = fired_count(rng)
        chosen = rng.permutation(LAYERS)[:fired]
        stubs = rng.integers(0, 2, size=fired)
        values = distances(rng, style, phi, fired)
        mask = 0
        for layer, stub, value in zip(chosen, stubs, values):
            if used[layer, stub] and not used[layer, 1 - stub]:
                stub = 1 - stub
            used[layer, stub] = True
            phis[layer, stub] = phi + value
            mask |= (1 | (int(stub) << 1)) << (2 * int(layer))
        candidates.append({"cls": int(rng.integers(1, 34)), "fired": int(fired), "phi": phi, "mask": mask})
    return Crossing(candidates, phis, int(rng.integers(0, 8)))


def probe_crossing(rng, layer, values):
    # The candidates share stub 0 of the layer and differ in their own phi, so each sees its own x
    anchor = int(rng.integers(max(0, max(values)), min(1023, 1023 + min(values)) + 1))
    phis = rng.integers(0, 1024, size=(LAYERS, 2))
    phis[layer, 0] = anchor
    others = [other for other in range(LAYERS) if other != layer]
    candidates = []
    for x in values:
        mask = 1 << (2 * layer)
        for other in rng.choice(others, 2, replace=False):
            mask |= 0b11 << (2 * int(other))
        candidates.append({"cls": int(rng.integers(1, 34)), "fired": 3, "phi": anchor - x, "mask": mask})
    candidates += [None] * (3 - len(candidates))
    return Crossing(candidates, phis, int(rng.integers(0, 8)))


def uniform_crossing(rng, phi, distances):
    # Three candidates on the same twelve stubs, distances given per layer
    phis = rng.integers(0, 1024, size=(LAYERS, 2))
    mask = 0
    for layer, value in enumerate(distances):
        stub = layer % 2
        phis[layer, stub] = phi + value
        mask |= (1 | (stub << 1)) << (2 * layer)
    candidate = {"cls": int(rng.integers(1, 34)), "fired": LAYERS, "phi": phi, "mask": mask}
    return Crossing([dict(candidate) for _ in range(3)], phis, int(rng.integers(0, 8)))


def candidate_inputs(crossings):
    # Network inputs of every candidate position, and which positions hold a candidate
    phis = np.repeat(np.stack([crossing.phis for crossing in crossings]), 3, axis=0)
    present = np.array([c is not None for crossing in crossings for c in crossing.candidates])
    refs = np.array([c["phi"] if c else 0 for crossing in crossings for c in crossing.candidates])
    masks = np.array([c["mask"] if c else 0 for crossing in crossings for c in crossing.candidates])
    return net.features_many(phis, refs, masks), present


def candidate_codes(network, crossings):
    # pT magnitude and ip of every candidate position as pt * 16 + ip, -1 where it is missing
    x, present = candidate_inputs(crossings)
    pt, ip = net.evaluate_many(network, x)
    return np.where(present, pt * 16 + ip, -1).reshape(len(crossings), 3)


def model_crossings(rng, config, count):
    # Crossings of prompt and displaced muons, classified with the fitted tables
    found = []
    for ip_max in (0.0, synth.D0_MAX):
        drawn = synth.crossings(rng, 4 * count, multiplicity=(0.0, 0.3, 0.4, 0.3), ip_max=ip_max)
        words, extra = classifier.classify_many(config, drawn.stubs, details=True)
        for index in range(len(words)):
            if not words[index].any():
                continue
            candidates = []
            charge = 0
            for j in range(3):
                word = int(words[index, j])
                if word == 0:
                    candidates.append(None)
                    continue
                cls, fired, phi, pt, _ = formats.unpack_candidate(word)
                charge |= (int(config.pt_code[cls]) >> 7) << j
                candidates.append({"cls": cls, "fired": fired, "phi": phi,
                                   "mask": int(extra["output_mask"][index, j])})
            crossing = Crossing(candidates, drawn.stubs[index].astype(np.int64) & 0x3FF, charge)
            model = sum(int(words[index, j]) << (32 * j) for j in range(3))
            if crossing.words(config.network) != model:
                sys.exit("gen_network: the classifier and the network model disagree")
            found.append(crossing)
    rng.shuffle(found)
    return found[:count]


# Weight sets

def centre(rng, network):
    # Put the median of each output sum in the middle of its clamp range
    x, present = candidate_inputs([random_crossing(rng, "window") for _ in range(64)])
    x = x[present]
    g = np.clip((network.b1[None, :] + x @ network.w1.T) >> net.HIDDEN_SHIFT, 0, net.HIDDEN_MAX)
    y = g @ network.w2.T
    for k, middle in ((0, 64 * 64), (1, 8 * 64)):
        network.b2[k] = int(np.clip(middle - np.median(y[:, k]), -32768, 32767))
    return network


def random_network(rng, family):
    network = net.Network()
    if family == "full":
        network.w1[...] = rng.integers(-128, 128, size=(HIDDEN, LAYERS))
        network.b1[...] = rng.integers(-32768, 32768, size=HIDDEN)
        network.w2[...] = rng.integers(-128, 128, size=(OUTPUTS, HIDDEN))
        network.b2[...] = rng.integers(-32768, 32768, size=OUTPUTS)
    elif family == "moderate":
        network.w1[...] = rng.integers(-12, 13, size=(HIDDEN, LAYERS))
        network.b1[...] = rng.integers(4000, 28000, size=HIDDEN)
        network.w2[0] = rng.integers(-24, 25, size=HIDDEN)
        network.w2[1] = rng.integers(-5, 6, size=HIDDEN)
        centre(rng, network)
    elif family == "sparse":
        network.w1[...] = rng.integers(-128, 128, size=(HIDDEN, LAYERS)) * (rng.random((HIDDEN, LAYERS)) < 0.2)
        network.b1[...] = rng.integers(-8000, 24000, size=HIDDEN)
        network.w2[...] = rng.integers(-128, 128, size=(OUTPUTS, HIDDEN)) * (rng.random((OUTPUTS, HIDDEN)) < 0.4)
        network.b2[...] = rng.integers(-4000, 8000, size=OUTPUTS)
    elif family == "powers":
        # Every weight a signed power of two, so each multiplier input bit is used alone
        signs = rng.choice([-1, 1], size=(HIDDEN, LAYERS))
        network.w1[...] = np.where(rng.random((HIDDEN, LAYERS)) < 0.1, -128,
                                   signs * (1 << rng.integers(0, 7, size=(HIDDEN, LAYERS))))
        network.b1[...] = rng.choice([-1, 1], size=HIDDEN) * (1 << rng.integers(0, 15, size=HIDDEN))
        signs = rng.choice([-1, 1], size=(OUTPUTS, HIDDEN))
        network.w2[...] = np.where(rng.random((OUTPUTS, HIDDEN)) < 0.1, -128,
                                   signs * (1 << rng.integers(0, 7, size=(OUTPUTS, HIDDEN))))
        network.b2[...] = rng.choice([-1, 1], size=OUTPUTS) * (1 << rng.integers(0, 15, size=OUTPUTS))
    else:
        raise ValueError(family)
    network.check()
    return network


def hidden_probe(h, layer, high):
    # Neuron h sees only x(layer), and both outputs show its g
    network = net.Network()
    network.w1[h, layer] = 1
    network.b1[h] = 32640 if high else 0
    network.w2[:, h] = 64
    network.b2[:] = [-64 * 200, -64 * 250] if high else [0, 0]
    return network


def output_probe(layer, high):
    # g(0) follows x(layer) from 0 to 255, and each output is its bias plus g(0)
    network = net.Network()
    network.w1[0, layer] = 127
    network.b1[0] = 16384
    network.w2[:, 0] = 1
    network.b2[:] = [8064, 896] if high else [-128, -128]
    return network


def extreme_network(sign):
    network = net.Network()
    network.w1[...] = -128 if sign > 0 else 127
    network.b1[...] = 32767 if sign > 0 else -32768
    network.w2[...] = 127 if sign > 0 else -128
    network.b2[...] = 32767 if sign > 0 else -32768
    return network


# Timeline

class Plan:
    def __init__(self, rng):
        self.rng = rng
        self.entries = []
        self.cursor = 0
        self.crossing_free = 0
        self.bus_free = 0
        self.state = net.Network()

    def add(self, time, kind, **payload):
        if time < 0:
            raise ValueError("negative time")
        self.entries.append((time, len(self.entries), kind, payload))

    def write(self, address, data, at=None):
        at = max(self.cursor, self.bus_free) if at is None else at
        if at < self.bus_free:
            raise ValueError("access while another is outstanding")
        self.add(at, WRITE, address=address, data=data)
        if not refused(address, data):
            self.state.store(address, data)
        self.bus_free = at + BUS_SPACING + int(self.rng.integers(0, 3))
        self.cursor = max(self.cursor, at)
        return at

    def read(self, address, at=None, data=None, alt=None):
        at = max(self.cursor, self.bus_free) if at is None else at
        if at < self.bus_free:
            raise ValueError("access while another is outstanding")
        if data is None:
            data = register_value(self.state, address) if address in REGISTERS else 0
        self.add(at, READ, address=address, data=data, alt=data if alt is None else alt)
        self.bus_free = at + BUS_SPACING + int(self.rng.integers(0, 3))
        self.cursor = max(self.cursor, at)
        return at

    def crossing(self, crossing, at=None, gap=SPACING):
        at = max(self.cursor, self.crossing_free) if at is None else at
        if at < self.crossing_free:
            raise ValueError("crossings closer than three cycles")
        self.add(at, CROSSING, crossing=crossing)
        self.crossing_free = at + gap
        self.cursor = max(self.cursor, at)
        return at

    def reset(self, at, cycles):
        self.add(at, RESET, cycles=cycles)
        self.cursor = max(self.cursor, at)

    def clear(self, at):
        self.add(at, CLEAR)
        self.state = net.Network()
        self.cursor = max(self.cursor, at)

    def settle(self, cycles=NETWORK_LATENCY + 2):
        self.cursor = max(self.cursor, self.crossing_free, self.bus_free) + cycles
        self.crossing_free = self.bus_free = self.cursor

    def load(self, network, readback="changed"):
        changes = [(address, field(value, bits)) for address, value, bits in network.registers()
                   if register_value(self.state, address) != field(value, bits)]
        order = self.rng.permutation(len(changes))
        for index in order:
            self.write(*changes[index])
        if readback == "all":
            for address in REGISTERS:
                self.read(address)
        elif readback == "changed":
            for address, _ in changes:
                self.read(address)

    def stream(self, crossings, gaps=(3,), weights=None):
        for crossing in crossings:
            self.crossing(crossing, gap=int(self.rng.choice(gaps, p=weights)))


def random_gaps():
    return (3, 4, 5, 6, 9, 24), [0.7, 0.05, 0.05, 0.1, 0.05, 0.05]


def sensitive_crossing(rng, old, new, style="window", tries=256):
    # Every candidate must give another word with the new weights
    best, best_count = None, -1
    for _ in range(0, tries, 16):
        batch = [random_crossing(rng, style, valid=[True, True, True]) for _ in range(16)]
        counts = (candidate_codes(old, batch) != candidate_codes(new, batch)).sum(axis=1)
        index = int(np.argmax(counts))
        if counts[index] > best_count:
            best, best_count = batch[index], int(counts[index])
        if best_count == 3:
            break
    return best, best_count


def sensitivity(rng, old, new):
    batch = [random_crossing(rng, "window", valid=[True, True, True]) for _ in range(32)]
    return float((candidate_codes(old, batch) != candidate_codes(new, batch)).mean())


def pick_change(rng, old, kind):
    # A register of the kind and a new value that keeps the sums inside their clamps
    if kind == "W1":
        h, layer = int(rng.integers(0, HIDDEN)), int(rng.integers(0, LAYERS))
        address, current, limit, step = 0x002000 + 16 * h + layer, int(old.w1[h, layer]), 48, 16
    elif kind == "B1":
        h = int(rng.integers(0, HIDDEN))
        address, current, limit, step = 0x002000 + 16 * h + 12, int(old.b1[h]), 32767, 2000
    elif kind == "W2":
        k, h = int(rng.integers(0, OUTPUTS)), int(rng.integers(0, HIDDEN))
        address, current = 0x002080 + 8 * k + h, int(old.w2[k, h])
        limit, step = (40, 12) if k == 0 else (10, 4)
    else:
        k = int(rng.integers(0, OUTPUTS))
        address, current = 0x002080 + 8 * k + 7, int(old.b2[k])
        limit, step = (32767, 1000) if k == 0 else (32767, 150)
    value = current + int(rng.choice([-1, 1])) * int(rng.integers(step, 3 * step))
    if abs(value) > limit:
        value = current - (value - current)
    value = max(-limit - 1, min(limit, value))
    return address, value


def weight_change(plan, rng, kind, gaps, stats):
    for attempt in range(80):
        if attempt and attempt % 20 == 0:
            plan.load(random_network(rng, "moderate"))
        old = plan.state.copy()
        address, value = pick_change(rng, old, kind)
        bits = REGISTERS[address]
        new = changed(old, address, value)
        if sensitivity(rng, old, new) >= 0.3:
            break
    else:
        raise RuntimeError(f"no sensitive {kind} register found")

    # Crossings from nine cycles before the request to fifteen after it
    crossings = []
    for _ in range(9):
        crossing, count = sensitive_crossing(rng, old, new)
        stats["sensitive"] += count
        stats["candidates"] += 3
        crossings.append(crossing)
    start = max(plan.cursor, plan.crossing_free, plan.bus_free - 5)
    request = start + int(rng.integers(5, 13))
    time = start
    for crossing in crossings:
        plan.crossing(crossing, at=time)
        time += int(rng.choice(gaps))
    plan.write(address, field(value, bits), at=request)
    if rng.random() < 0.5:
        plan.read(address, at=plan.bus_free)
    stats[kind] += 1


def reset_trial(plan, rng, access):
    start = max(plan.cursor, plan.crossing_free, plan.bus_free)
    begin = start + int(rng.integers(10, 20))
    cycles = int(rng.integers(1, 5))
    release = begin + cycles

    # An access that the reset cuts, or none
    cut = None
    if access == "write":
        address = int(rng.choice(list(REGISTERS)))
        bits = REGISTERS[address]
        value = int(rng.integers(0, 1 << bits))
        if value == register_value(plan.state, address):
            value ^= 1 << (bits - 1)
        old = register_value(plan.state, address)
        plan.write(address, value, at=begin - int(rng.integers(1, ANSWER_LAST)))
        cut = (address, old, value)
    elif access == "read":
        plan.read(int(rng.choice(list(REGISTERS))), at=begin - int(rng.integers(1, ANSWER_LAST)))

    # Crossings every three cycles up to the reset, then from its first free cycle on
    time = start + int(rng.integers(0, 3))
    while time <= release - SPACING:
        plan.crossing(random_crossing(rng), at=time)
        time += SPACING
    plan.reset(begin, cycles)
    plan.crossing(random_crossing(rng), at=release)
    plan.bus_free = min(plan.bus_free, release)
    if cut is not None:
        address, old, value = cut
        plan.read(address, at=release, data=old, alt=value)
        plan.stream([random_crossing(rng) for _ in range(3)])
        plan.write(address, value)
    elif rng.random() < 0.5:
        plan.read(int(rng.choice(list(REGISTERS))), at=release)
    else:
        address = int(rng.choice(list(REGISTERS)))
        plan.write(address, int(rng.integers(0, 1 << REGISTERS[address])), at=release)
    plan.stream([random_crossing(rng) for _ in range(6)])


def clear_trial(plan, rng, reset):
    old = plan.state.copy()
    crossings = [sensitive_crossing(rng, old, net.Network())[0] for _ in range(8)]
    start = max(plan.cursor, plan.crossing_free, plan.bus_free)
    pulse = start + int(rng.integers(4, 12))
    time = start
    for crossing in crossings:
        plan.crossing(crossing, at=time)
        time += SPACING
    plan.clear(pulse)
    if reset:
        # A reset while the clear may still be pending, then a read at release
        begin = pulse + int(rng.integers(0, 6))
        cycles = int(rng.integers(1, 4))
        plan.reset(begin, cycles)
        address = int(rng.choice(list(REGISTERS)))
        plan.bus_free = begin + cycles
        plan.read(address, at=begin + cycles, alt=register_value(old, address))
    plan.cursor = max(plan.cursor, pulse + CLEAR_WINDOW + 2 * SPACING)
    plan.bus_free = max(plan.bus_free, plan.cursor)
    for address in REGISTERS:
        plan.read(address)
    plan.stream([random_crossing(rng) for _ in range(4)])


# Expectations

def finish(plan):
    entries = sorted(plan.entries, key=lambda entry: (entry[0], entry[1]))

    # Walk the timeline for the weight states and the windows of their changes
    state = net.Network()
    states = [state.copy()]
    events = []
    resets = []
    for time, _, kind, payload in entries:
        if kind == RESET:
            resets.append((time, time + payload["cycles"] - 1))
            for event in events:
                if event["time"] < time <= event["end"]:
                    if event["kind"] == "clear":
                        event["end"] = max(event["end"], time + payload["cycles"] + CLEAR_WINDOW)
                    else:
                        event["open"] = True
        elif kind == WRITE and not refused(payload["address"], payload["data"]):
            if events and events[-1]["open"]:
                last = events[-1]
                if (last["kind"] == "clear" or last["address"] != payload["address"]
                        or last["data"] != payload["data"]):
                    raise ValueError("a cut write must be followed by the same write")
            state.store(payload["address"], payload["data"])
            events.append({"time": time, "end": time + ANSWER_LAST, "open": False, "kind": "write",
                           "address": payload["address"], "data": payload["data"]})
            states.append(state.copy())
            payload["event"] = len(events)
        elif kind == WRITE:
            payload["event"] = 0
        elif kind == CLEAR:
            state = net.Network()
            events.append({"time": time, "end": time + CLEAR_WINDOW, "open": False, "kind": "clear"})
            states.append(state.copy())
            payload["event"] = len(events)

    # Check the spacing rules that the testbench relies on
    for index, event in enumerate(events[1:], 1):
        if event["time"] <= events[index - 1]["end"] and not events[index - 1]["open"]:
            raise ValueError(f"weight changes at {events[index - 1]['time']} and {event['time']} overlap")

    # Expected words of every crossing, with the old and new weights where a change may meet it
    starts = [event["time"] for event in events]
    crossings = []
    for time, _, kind, payload in entries:
        if kind != CROSSING:
            continue
        k = int(np.searchsorted(starts, time, side="right"))
        crossing = payload["crossing"]
        after = crossing.words(states[k])
        before = after
        if k > 0 and (events[k - 1]["open"] or time <= events[k - 1]["end"]):
            first = k
            while first > 1 and events[first - 2]["open"]:
                first -= 1
            before = crossing.words(states[first - 1])
        payload.update(event=k, before=before, after=after)
        dropped = any(begin <= time + NETWORK_LATENCY - 1 and end >= time for begin, end in resets)
        crossings.append((crossing, states[k], before == after and not dropped))
    return entries, events, crossings


def coverage(crossings):
    bins = {name: 0 for name in (
        "raw -256", "raw below -256", "raw 255", "raw above 255", "x -192", "x 190",
        "a -1", "a 0", "a 127", "a 128", "a 32767", "a 32768", "a below -2^18", "a above 2^18",
        "y0 -1", "y0 0", "y0 63", "y0 64", "y0 8191", "y0 8192", "y0 below -2^17", "y0 above 2^17",
        "y1 -1", "y1 0", "y1 63", "y1 64", "y1 1023", "y1 1024",
        "pt 0 clamped", "pt 127 clamped", "pt inside", "ip 0 clamped", "ip 15 clamped", "ip inside",
        "missing candidate", "hole before a candidate", "twelve fired")}
    for h in range(HIDDEN):
        for name in ("low", "high", "inside"):
            bins[f"g{h} {name}"] = 0
    for crossing, network, definite in crossings:
        if not definite:
            continue
        outputs = []
        crossing.words(network, outputs)
        valid = [c is not None for c in crossing.candidates]
        bins["missing candidate"] += not all(valid)
        bins["hole before a candidate"] += valid == [True, False, True] or valid == [False, True, True]
        for candidate, output in outputs:
            bins["twelve fired"] += candidate["fired"] == LAYERS
            for layer in range(LAYERS):
                if candidate["mask"] >> (2 * layer) & 1:
                    stub = candidate["mask"] >> (2 * layer + 1) & 1
                    raw = int(crossing.phis[layer, stub]) - candidate["phi"]
                    bins["raw -256"] += raw == -256
                    bins["raw below -256"] += raw < -256
                    bins["raw 255"] += raw == 255
                    bins["raw above 255"] += raw > 255
                    bins["x -192"] += raw == -192
                    bins["x 190"] += raw == 190
            for h, a in enumerate(output.a):
                for value in (-1, 0, 127, 128, 32767, 32768):
                    bins[f"a {value}"] += a == value
                bins["a below -2^18"] += a < -(1 << 18)
                bins["a above 2^18"] += a > 1 << 18
                bins[f"g{h} low"] += a < 0
                bins[f"g{h} high"] += a >= 32768
                bins[f"g{h} inside"] += 128 <= a < 32640
            y0, y1 = output.y
            for value in (-1, 0, 63, 64, 8191, 8192):
                bins[f"y0 {value}"] += y0 == value
            for value in (-1, 0, 63, 64, 1023, 1024):
                bins[f"y1 {value}"] += y1 == value
            bins["y0 below -2^17"] += y0 < -(1 << 17)
            bins["y0 above 2^17"] += y0 > 1 << 17
            bins["pt 0 clamped"] += y0 < 0
            bins["pt 127 clamped"] += y0 >= 128 * 64
            bins["pt inside"] += 64 <= y0 < 127 * 64
            bins["ip 0 clamped"] += y1 < 0
            bins["ip 15 clamped"] += y1 >= 16 * 64
            bins["ip inside"] += 64 <= y1 < 15 * 64
    return bins


# Stimulus

def progress(plan, text):
    print(f"gen_network: {text}, {len(plan.entries)} records so far", flush=True)


def build(rng, count):
    plan = Plan(rng)
    stats = {key: 0 for key in ("W1", "B1", "W2", "B2", "sensitive", "candidates")}

    # Depth probe with the weights of device configuration
    plan.crossing(random_crossing(rng, "window", valid=[True, True, True]))
    plan.settle()

    # Defaults and refused addresses
    progress(plan, "defaults and refused addresses")
    for address in range(0x002000, 0x002100):
        plan.read(address)
    for address in UNLISTED:
        plan.write(address, int(rng.integers(0, 256)))

    # Fitted weights with crossings of the model's muons
    progress(plan, "fitted weights")
    config = tables.load(FITTED_TABLES)
    plan.load(config.network, readback="all")
    for address, bits in REGISTERS.items():
        extra = int(rng.integers(bits, 32))
        data = register_value(plan.state, address) | (1 << extra)
        plan.write(address, data if rng.random() < 0.8 else (0xFFFFFFFF << bits | data) & 0xFFFFFFFF)
        plan.read(address)
    plan.stream(model_crossings(rng, config, count // 8), *random_gaps())
    plan.stream([random_crossing(rng) for _ in range(count // 16)], *random_gaps())
    plan.settle()

    # Exact clamp edges of every neuron and both outputs
    progress(plan, "clamp edges")
    for h in range(HIDDEN):
        for high in (False, True):
            layer = (3 * h + 5 * high) % LAYERS
            plan.load(hidden_probe(h, layer, high))
            values = (-129, -1, 126, 127, 128, 129, 255, -256) if high else (
                -256, -129, -128, -1, 0, 1, 127, 128, 255)
            for first in range(0, len(values), 3):
                plan.crossing(probe_crossing(rng, layer, values[first:first + 3]))
            plan.settle()
    for high in (False, True):
        layer = 7 if high else 2
        plan.load(output_probe(layer, high))
        values = (-1, 0, 64, 65, -130, 130, -256, 255)
        for first in range(0, len(values), 3):
            plan.crossing(probe_crossing(rng, layer, values[first:first + 3]))
        plan.settle()

    # Largest sums, with every input saturated at both rails
    progress(plan, "largest sums")
    for sign in (1, -1):
        plan.load(extreme_network(sign))
        for phi, target in ((1023, 0), (0, 1023), (256, 0), (0, 255), (300, 1000), (257, 0)):
            plan.crossing(uniform_crossing(rng, phi, [target - phi] * LAYERS))
        plan.crossing(uniform_crossing(rng, 512, [255 if layer % 2 else -256 for layer in range(LAYERS)]))
        plan.settle()

    # Random weight sets
    progress(plan, "random weight sets")
    for family, sets in (("full", 3), ("moderate", 4), ("sparse", 3), ("powers", 2)):
        for _ in range(sets):
            plan.load(random_network(rng, family))
            plan.stream([random_crossing(rng) for _ in range(count // 20)], *random_gaps())
            plan.settle()

    # Weight writes while crossings stream, each kind at every phase
    progress(plan, "weight writes in mid-run")
    plan.load(random_network(rng, "moderate"))
    for trial in range(count // 40):
        kind = ("W1", "B1", "W2", "B2")[trial % 4]
        gaps = (3,) if trial % 3 else (3, 3, 4, 5, 6)
        weight_change(plan, rng, kind, gaps, stats)
        if trial % 8 == 7:
            plan.load(random_network(rng, "moderate"))
    plan.settle()

    # Engine resets in mid-run, alone and with an access cut
    progress(plan, "engine resets")
    for trial in range(12):
        reset_trial(plan, rng, ("none", "write", "read")[trial % 3])
    plan.settle()

    # Configuration clear, quiet, in mid-run and through a reset
    progress(plan, "configuration clears")
    plan.stream([random_crossing(rng) for _ in range(4)])
    plan.settle()
    plan.clear(plan.cursor)
    plan.settle(CLEAR_WINDOW + 2)
    for address in REGISTERS:
        plan.read(address)
    plan.stream([random_crossing(rng) for _ in range(6)])
    plan.settle()
    for trial in range(4):
        plan.load(random_network(rng, "moderate"), readback="none")
        plan.settle()
        clear_trial(plan, rng, trial % 2 == 1)
        plan.settle()

    # Fitted weights again at the end
    progress(plan, "fitted weights again")
    plan.load(config.network)
    plan.stream(model_crossings(rng, config, count // 16))
    plan.settle()
    return plan, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--plant-error", action="store_true")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    plan, stats = build(rng, args.count)
    entries, events, crossings = finish(plan)

    # Every bin must be reached by a crossing whose result is not in doubt
    bins = coverage(crossings)
    empty = [name for name, hits in bins.items() if hits == 0]
    for name in sorted(bins):
        print(f"gen_network: {name:24s} {bins[name]}")
    if empty:
        sys.exit(f"gen_network: no vector reaches {', '.join(empty)}")

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "network.hex")
    planted = None
    previous = entries[0][0]
    with open(path, "w") as out:
        out.write(f"{len(entries)}\n")
        for line, (time, _, kind, payload) in enumerate(entries, 2):
            delta = time - previous
            previous = time
            if kind == CROSSING:
                candidates, phis = payload["crossing"].packed()
                before, after = payload["before"], payload["after"]
                if args.plant_error and planted is None and line > 600 and before == after and after:
                    before ^= 1 << 4
                    after ^= 1 << 4
                    planted = line
                out.write(f"{CROSSING} {delta} {payload['event']} {payload['crossing'].charge:x} "
                          f"{candidates:034x} {phis:060x} {before:024x} {after:024x}\n")
            elif kind == WRITE:
                error = int(refused(payload["address"], payload["data"]))
                out.write(f"{WRITE} {delta} {payload['event']} {payload['address']:06x} "
                          f"{payload['data']:08x} {error}\n")
            elif kind == READ:
                error = int(payload["address"] not in REGISTERS)
                out.write(f"{READ} {delta} {payload['address']:06x} {payload['data']:08x} "
                          f"{payload['alt']:08x} {error}\n")
            elif kind == RESET:
                out.write(f"{RESET} {delta} {payload['cycles']}\n")
            else:
                out.write(f"{CLEAR} {delta} {payload['event']}\n")
    if args.plant_error:
        with open(os.path.join(args.out, "network.where"), "w") as where:
            where.write(f"mismatch on line {planted},\n")

    kinds = [entry[2] for entry in entries]
    print(f"gen_network: {kinds.count(CROSSING)} crossings, {kinds.count(WRITE)} writes, "
          f"{kinds.count(READ)} reads, {kinds.count(RESET)} resets, {kinds.count(CLEAR)} clears, "
          f"{len(events)} weight changes")
    print(f"gen_network: weight writes in mid-run W1 {stats['W1']}, B1 {stats['B1']}, W2 {stats['W2']}, "
          f"B2 {stats['B2']}, {stats['sensitive']} of {stats['candidates']} candidates change with them")
    print(f"gen_network: {len(entries)} records to {path}")


if __name__ == "__main__":
    main()

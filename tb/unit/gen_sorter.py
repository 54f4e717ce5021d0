#!/usr/bin/env python3
# Sorter vectors

import argparse
import os

import numpy as np

import reference as ref

VECTOR, RESET = 0, 1


def candidate(layers, total=None, cls=1, phi=0, valid=1):
    """layers: {layer: stub}. The sum defaults to ten per fired layer."""
    mask = 0
    for layer, stub in layers.items():
        mask |= (1 | (stub << 1)) << (2 * layer)
    fired = len(layers)
    return {"valid": valid, "fired": fired, "sum": 10 * fired if total is None else total,
            "cls": cls, "mask": mask, "phi": phi}


def absent():
    return {"valid": 0, "fired": 0, "sum": 0, "cls": 0, "mask": 0, "phi": 0}


def garbage(rng):
    return {"valid": 0, "fired": int(rng.integers(0, 16)), "sum": int(rng.integers(0, 1024)),
            "cls": int(rng.integers(0, 64)), "mask": int(rng.integers(0, 1 << 24)),
            "phi": int(rng.integers(0, 1024))}


def stubs(first, count, stub=0):
    return {layer: stub for layer in range(first, first + count)}


def directed(rng):
    cases = []

    # No candidate at all, with and without junk in the invalid slots
    cases.append([absent()] * 4)
    cases.append([garbage(rng) for _ in range(4)])

    # A single candidate in every position
    for k in range(4):
        row = [garbage(rng) for _ in range(4)]
        row[k] = candidate(stubs(2, 3), cls=7 + k, phi=100 + k)
        cases.append(row)

    # Fired layers beat the sum
    cases.append([candidate(stubs(0, 4), 700, 3, 11), candidate(stubs(4, 5), 5, 4, 12),
                  absent(), absent()])

    # The sum beats the reference-hit index
    cases.append([candidate(stubs(0, 5), 100, 5, 21), absent(), absent(),
                  candidate(stubs(6, 5), 101, 6, 22)])

    # Equal fired and sum fall back to the lower index, whatever the class
    cases.append([absent(), candidate(stubs(0, 4), 80, 33, 31), candidate(stubs(4, 4), 80, 1, 32),
                  candidate(stubs(8, 4), 80, 2, 33)])

    # Four clean candidates give the best three
    cases.append([candidate(stubs(0, 3), 30, 1, 41), candidate(stubs(3, 3), 40, 2, 42),
                  candidate(stubs(6, 3), 50, 3, 43), candidate(stubs(9, 3), 60, 4, 44)])

    # A ghost sharing one stub is dropped
    cases.append([candidate(stubs(0, 6), 300, 9, 51), candidate({5: 0, 6: 0, 7: 0}, 200, 10, 52),
                  absent(), absent()])

    # The same layer with the other stub is no ghost
    cases.append([candidate(stubs(0, 6), 300, 9, 61), candidate({5: 1, 6: 0, 7: 0}, 200, 10, 62),
                  absent(), absent()])

    # Two muons and a ghost between them, the ghost must not veto the second muon
    muon_a = candidate(stubs(0, 5), 400, 12, 71)
    ghost = candidate({4: 0, 5: 0, 6: 0, 7: 0}, 350, 13, 72)
    muon_b = candidate(stubs(6, 5), 300, 14, 73)
    cases.append([muon_a, ghost, muon_b, absent()])
    cases.append([absent(), muon_b, ghost, muon_a])

    # A chain of ghosts keeps every second candidate
    cases.append([candidate({0: 0, 1: 0, 2: 0, 3: 1}, 500, 1, 81),
                  candidate({3: 1, 4: 0, 5: 0}, 400, 2, 82),
                  candidate({5: 0, 6: 1, 7: 0}, 300, 3, 83),
                  candidate({7: 0, 8: 0, 9: 0}, 200, 4, 84)])

    # An invalid candidate vetoes nothing
    junk = candidate(stubs(0, 12), 756, 5, 91, valid=0)
    cases.append([junk, candidate(stubs(0, 3), 30, 6, 92), absent(),
                  candidate(stubs(3, 3), 30, 7, 93)])

    # Largest fields pass through
    cases.append([candidate(stubs(0, 12, 1), 756, 63, 1023), absent(), absent(), absent()])
    return cases


def random_candidates(rng):
    row = []
    order = [int(layer) for layer in rng.permutation(ref.LAYERS)] * 2
    position = 0
    for k in range(4):
        roll = rng.random()
        if roll < 0.15:
            row.append(absent())
            continue
        if roll < 0.25:
            row.append(garbage(rng))
            continue

        # Build on an earlier candidate to make ghosts
        layers = {}
        if row and rng.random() < 0.4:
            base = row[int(rng.integers(0, len(row)))]
            for layer in range(ref.LAYERS):
                if base["valid"] and (base["mask"] >> (2 * layer)) & 1 and rng.random() < 0.4:
                    layers[layer] = (base["mask"] >> (2 * layer + 1)) & 1

        # Take fresh layers for the rest, overlapping once the row runs out
        count = int(rng.integers(3, 13)) if rng.random() < 0.2 else int(rng.integers(3, 5))
        for layer in order[position:position + count]:
            layers.setdefault(layer, int(rng.integers(0, 2)))
        position = (position + count) % ref.LAYERS

        fired = len(layers)
        total = int(rng.integers(fired, 63 * fired + 1))
        same = [c for c in row if c["valid"] and c["fired"] == fired]
        if same and rng.random() < 0.3:
            total = same[0]["sum"]
        row.append(candidate(layers, total, int(rng.integers(1, 34)), int(rng.integers(0, 1024))))
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--plant-error", action="store_true")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    items = [(VECTOR, 0, row) for row in directed(rng)]
    for index in range(args.count):
        roll = rng.random()
        gap = 0 if roll < 0.5 else int(rng.integers(1, 3)) if roll < 0.8 else int(rng.integers(3, 7))
        if items[-1][0] == RESET:
            gap = 0
        items.append((VECTOR, gap, random_candidates(rng)))

        # Reset in mid-traffic now and then
        if index % 700 == 350:
            items.append((RESET, int(rng.integers(1, 4))))

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "sorter.hex")
    vectors = 0
    with open(path, "w") as out:
        out.write(f"{len(items)}\n")
        for item in items:
            if item[0] == RESET:
                out.write(f"{RESET} {item[1]}\n")
                continue
            _, gap, row = item
            word = 0
            for k, c in enumerate(row):
                word |= ref.candidate_word(c["valid"], c["fired"], c["sum"], c["cls"], c["mask"],
                                           c["phi"]) << (55 * k)
            words, _ = ref.sort_and_bust(row)
            expected = words[0] | (words[1] << 21) | (words[2] << 42)
            if args.plant_error and vectors == 0:
                expected ^= 1
            out.write(f"{VECTOR} {gap} {word:055x} {expected:016x}\n")
            vectors += 1
    if args.plant_error:
        with open(os.path.join(args.out, "sorter.where"), "w") as where:
            where.write("mismatch on line 2,\n")
    print(f"gen_sorter: {vectors} vectors to {path}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Unit expectations against the reference model

import argparse
import os
import sys

import numpy as np

import reference as ref

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from otf import classifier  # noqa: E402


def reference_hits(priority, stubs):
    hits = []
    for value in priority:
        layer, stub = (int(value) >> 1) & 7, int(value) & 1
        valid, _, phi = ref.stub_fields(int(stubs[layer][stub]))
        if int(value) >> 4 & 1 and valid:
            hits.append((layer, phi))
            if len(hits) == 4:
                break
    return hits


def compose(config, stubs):
    """Chain the unit expectations: prep, every triplet, best over triplets, sorter."""
    candidates = []
    for k in range(4):
        candidates.append({"valid": 0, "fired": 0, "sum": 0, "cls": 0, "mask": 0, "phi": 0})
    for k, (ref_layer, phi) in enumerate(reference_hits(config.priority, stubs)):
        hits = []
        for layer in range(ref.LAYERS):
            hit_valid, distance = ref.prep((int(stubs[layer][0]), int(stubs[layer][1])), (1, 0),
                                           (phi, 0))
            hits.append([((hit_valid >> stub) & 1, ref.to_signed(distance >> (9 * stub), 9))
                         for stub in range(2)])
        best = None
        for triplet in range(config.triplets):
            valid, j, fired, total, mask = ref.triplet_lane(config.pattern[triplet], config.mean[triplet],
                                                            ref_layer, hits)
            cls = 3 * triplet + j + 1
            if valid and (best is None or (fired, total, -cls) > (best["fired"], best["sum"], -best["cls"])):
                best = {"valid": 1, "fired": fired, "sum": total, "cls": cls, "mask": mask, "phi": phi}
        if best is not None:
            candidates[k] = best
    words, _ = ref.sort_and_bust(candidates)
    result = []
    for word in words:
        cls, fired, phi, valid = word >> 15, (word >> 11) & 15, (word >> 1) & 1023, word & 1
        result.append(0 if not valid else
                      (cls << 26) | (fired << 22) | (phi << 12) | (int(config.pt_code[cls]) << 4))
    return result, candidates


def random_config(rng, triplets):
    config = classifier.Config(triplets)
    entries = rng.integers(1, 64, size=(triplets, ref.LAYERS, 1024, 3))
    entries[rng.random(entries.shape) < 0.3] = 0
    config.pattern[:] = entries[..., 0] | (entries[..., 1] << 6) | (entries[..., 2] << 12)
    config.mean[:] = rng.integers(-40, 41, size=config.mean.shape)
    config.pt_code[:] = rng.integers(0, 256, 64)
    if rng.random() < 0.5:
        config.priority[:] = rng.integers(0, 32, 16)
    return config


def random_stubs(rng):
    stubs = np.zeros((ref.LAYERS, 2), dtype=np.int64)
    centres = rng.integers(100, 924, int(rng.integers(1, 4)))
    for layer in range(ref.LAYERS):
        for stub in range(2):
            if rng.random() < 0.7:
                phi = int(np.clip(rng.choice(centres) + rng.integers(-90, 91), 0, 1023))
                stubs[layer][stub] = ref.stub_word(1, int(rng.integers(0, 32)), phi)
    return stubs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--triplets", type=int, default=4)
    parser.add_argument("--plant-error", action="store_true")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    config = random_config(rng, args.triplets)
    differences = 0
    candidates_seen = 0
    for index in range(args.count):
        if index % 200 == 0 and index:
            print(f"cross_check: {index} of {args.count} crossings compared")
            config = random_config(rng, args.triplets)
        stubs = random_stubs(rng)
        words, candidates = compose(config, stubs)
        if args.plant_error and index == 0:
            words[0] ^= 1 << 26
        model = classifier.classify(config, stubs)
        candidates_seen += sum(c["valid"] for c in candidates)
        if [int(w) for w in model.words] != words:
            differences += 1
            if differences <= 5:
                print(f"cross_check: crossing {index} differs: units {[hex(w) for w in words]}, "
                      f"model {[hex(int(w)) for w in model.words]}")
    if candidates_seen == 0:
        print("FAIL cross_check: no crossing gave a candidate")
        return 1
    if differences:
        print(f"FAIL cross_check: {differences} of {args.count} crossings differ")
        return 1
    print(f"PASS cross_check: {args.count} crossings, {candidates_seen} candidates, no difference")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Vectorized classifier against the scalar one

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from otf import classifier  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--crossings", type=int, default=3000)
parser.add_argument("--seed", type=int, default=11)
parser.add_argument("--triplets", type=int, nargs="+", default=[10, 11])
args = parser.parse_args()


def random_config(rng, triplets):
    config = classifier.Config(triplets)
    config.mean[:] = rng.integers(-20, 21, size=config.mean.shape)
    entries = rng.integers(0, 64, size=config.pattern.shape + (3,))
    entries[rng.random(entries.shape) < 0.3] = 0
    config.pattern[:] = entries[..., 0] | entries[..., 1] << 6 | entries[..., 2] << 12
    config.pt_code[:] = rng.integers(0, 256, size=64)

    # Disable and reorder some priority entries now and then
    if rng.random() < 0.5:
        config.priority[:] = rng.permutation(config.priority)
        config.priority[rng.random(16) < 0.2] &= 0xF
    return config


def random_stubs(rng, count):
    # Cluster the stubs so that patterns fire, with outliers for the edges
    centre = rng.integers(0, 1024, size=(count, 1, 1))
    spread = rng.choice([8, 40, 90, 400], size=(count, 1, 1))
    phi = np.clip(centre + rng.integers(-1, 2, size=(count, 12, 2)) * rng.integers(0, spread + 1, size=(count, 12, 2)), 0, 1023)
    valid = rng.random((count, 12, 2)) < rng.choice([0.5, 0.8, 0.95], size=(count, 1, 1))
    quality = rng.integers(0, 32, size=(count, 12, 2))

    # Force some exact ties between the two stubs of a layer
    tie = rng.random((count, 12)) < 0.1
    phi[:, :, 1] = np.where(tie, phi[:, :, 0], phi[:, :, 1])
    return (valid.astype(np.int64) << 15 | quality << 10 | phi).astype(np.uint16)


rng = np.random.default_rng(args.seed)
failures = 0
for triplets in args.triplets:
    config = random_config(rng, triplets)
    stubs = random_stubs(rng, args.crossings)
    print(f"check_many: {args.crossings} crossings, {triplets} triplets")

    start = time.time()
    used = np.zeros(config.pattern.shape, dtype=bool)
    many = classifier.classify_many(config, stubs, chunk=997, used=used)
    fast = time.time() - start

    scalar_used = np.zeros_like(used)
    outputs = np.zeros(4, dtype=int)
    for index in range(args.crossings):
        result = classifier.classify(config, stubs[index])
        for triplet, layer, address in result.addresses:
            scalar_used[triplet, layer, address] = True
        outputs[sum(1 for word in result.words if word)] += 1
        if list(many[index]) != result.words:
            failures += 1
            if failures < 5:
                print(f"check_many: crossing {index}: scalar {[hex(w) for w in result.words]} "
                      f"vector {[hex(int(w)) for w in many[index]]}")
    if not np.array_equal(used, scalar_used):
        failures += 1
        print("check_many: address sets differ")
    print(f"check_many: output counts 0..3 = {outputs.tolist()}, vector time {fast:.2f} s")
    if outputs[2] == 0 or outputs[3] == 0:
        failures += 1
        print("check_many: the random crossings never filled two or three outputs")

if failures:
    print(f"check_many: FAIL, {failures} mismatches")
    sys.exit(1)
print("check_many: PASS")

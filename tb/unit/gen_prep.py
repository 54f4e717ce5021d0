#!/usr/bin/env python3
# Prep unit vectors

import argparse
import os

import numpy as np

import reference as ref


def directed():
    cases = []

    # Saturate at both rails and just inside them
    for phi, ref_phi in [(0, 1023), (1023, 0), (0, 256), (256, 0), (0, 257), (255, 0),
                         (256, 1), (1, 256), (0, 255), (511, 0), (0, 511), (600, 600)]:
        cases.append(((ref.stub_word(1, 0, phi), ref.stub_word(1, 31, phi ^ 1)),
                      (1, 1), (ref_phi, ref_phi ^ 2)))

    # Drop invalid stubs whatever they carry
    cases.append(((ref.stub_word(0, 31, 1023), ref.stub_word(1, 0, 5)), (1, 1), (0, 1023)))
    cases.append(((ref.stub_word(1, 0, 700), 0x7FFF), (1, 1), (3, 1000)))

    # Drop every hit of an absent reference
    cases.append(((ref.stub_word(1, 0, 10), ref.stub_word(1, 0, 20)), (0, 1), (0, 30)))
    cases.append(((ref.stub_word(1, 0, 10), ref.stub_word(1, 0, 20)), (1, 0), (1023, 30)))
    cases.append(((ref.stub_word(1, 0, 10), ref.stub_word(1, 0, 20)), (0, 0), (1, 2)))

    # Keep a zero distance distinct from no hit
    cases.append(((ref.stub_word(1, 7, 512), ref.stub_word(1, 7, 512)), (1, 1), (512, 512)))
    return cases


def random_cases(rng, count):
    cases = []
    for _ in range(count):
        ref_phi = [int(v) for v in rng.integers(0, 1024, 2)]
        stubs = []
        for _ in range(2):
            if rng.random() < 0.5:
                phi = int(rng.integers(0, 1024))
            else:
                # Land near the saturation rails of one lane
                offset = int(rng.choice([-258, -257, -256, -255, 254, 255, 256, 257]))
                phi = ref.saturate(ref_phi[int(rng.integers(0, 2))] + offset
                                   + int(rng.integers(-3, 4)), 0, 1023)
            valid = int(rng.random() < 0.8)
            stubs.append(ref.stub_word(valid, int(rng.integers(0, 32)), phi))
        ref_valid = [int(rng.random() < 0.85) for _ in range(2)]
        cases.append((tuple(stubs), tuple(ref_valid), tuple(ref_phi)))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--plant-error", action="store_true")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    cases = directed() + random_cases(rng, args.count)

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "prep.hex")
    with open(path, "w") as out:
        out.write(f"{len(cases)}\n")
        for index, (stubs, ref_valid, ref_phi) in enumerate(cases):
            hit_valid, distance = ref.prep(stubs, ref_valid, ref_phi)
            if args.plant_error and index == 0:
                distance ^= 1
            stubs_word = (stubs[1] << 16) | stubs[0]
            valid_word = (ref_valid[1] << 1) | ref_valid[0]
            phi_word = (ref_phi[1] << 10) | ref_phi[0]
            out.write(f"{stubs_word:08x} {valid_word:x} {phi_word:05x} "
                      f"{hit_valid:x} {distance:09x}\n")
    if args.plant_error:
        with open(os.path.join(args.out, "prep.where"), "w") as where:
            where.write("mismatch vector 0 \n")
    print(f"gen_prep: {len(cases)} vectors to {path}")


if __name__ == "__main__":
    main()

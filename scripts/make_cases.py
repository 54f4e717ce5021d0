#!/usr/bin/env python3
# Testbench cases from the reference model

import argparse
import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
from otf import classifier, formats, stimulus, synth, tables, testing  # noqa: E402
from otf.formats import ORBIT  # noqa: E402

TABLES = ROOT / "tests" / "cases" / "tables" / "prompt10.txt"
CHECK_OFFSET = 16
TAIL = stimulus.L_DEFAULT + 8


def log(text):
    print(text, flush=True)


def noise_crossings(rng, count, rate=0.8):
    return synth.crossings(rng, count, multiplicity=(1.0,), noise=rate, filled=True).stubs


def place(rng, leadin, data):
    # Put noise in the lead-in and before the first check, then the data and an empty tail
    return np.concatenate([noise_crossings(rng, leadin + CHECK_OFFSET), data,
                           np.zeros((TAIL, 12, 2), dtype=np.uint16)])


def start_of(leadin):
    return (-leadin) % ORBIT


def verify(folder, triplets, checked_from, sample=None, rng=None, rest_sample=None):
    # Read a case back and recompute its expected words from its own files
    log(f"verify {folder}: reading")
    case = stimulus.read_case(folder)
    keys = case["keys"]
    config, registers, response = stimulus.decode_host(case["request"], triplets)
    if response != case["response"]:
        raise SystemExit(f"verify {folder}: host_response.hex does not answer host.hex")
    settings = {stimulus.ADDRESS_D: "d", stimulus.ADDRESS_L: "l",
                stimulus.ADDRESS_EYE_STEP: "eye_step", stimulus.ADDRESS_EYE_DWELL: "eye_dwell"}
    for address, key in settings.items():
        if registers.get(address) != int(keys[key]):
            raise SystemExit(f"verify {folder}: {key} in host.hex disagrees with case.txt")
    count = int(keys["crossings"])
    if len(case["lanes"]) != count or len(case["expected"]) != count:
        raise SystemExit(f"verify {folder}: line counts differ from crossings = {count}")
    bx = (int(keys["start_bx"]) + np.arange(count)) % ORBIT
    if not (np.array_equal(case["bx"], bx) and np.array_equal(case["expected_bx"], bx)):
        raise SystemExit(f"verify {folder}: BX column is wrong")

    # Check a sample of the lead-in, and all or a sample of the rest
    if sample is None:
        indices = np.arange(count)
    else:
        lead = np.sort(rng.choice(checked_from, min(sample, checked_from), replace=False))
        rest = np.arange(checked_from, count)
        if rest_sample is not None and len(rest) > rest_sample:
            rest = np.sort(rng.choice(rest, rest_sample, replace=False))
        indices = np.concatenate([lead, rest])
    bad_frames = 0
    mismatches = 0

    # Decode the lanes, emptying links whose CRC fails
    for index in indices:
        stubs = np.zeros((12, 2), dtype=np.int64)
        for link in range(4):
            data, crc_ok = formats.decode_frame(case["lanes"][index, 8 * link:8 * link + 8], int(bx[index]))
            sync = {int(word) >> 13 for word in case["lanes"][index, 8 * link:8 * link + 8]}
            if sync != {formats.sync_bit(int(bx[index]))}:
                raise SystemExit(f"verify {folder}: sync bit wrong at line {index}")
            if crc_ok:
                formats.link_stubs(data, link, stubs)
            else:
                bad_frames += 1
        expected = list(classifier.classify(config, stubs).words)
        for link in range(4):
            expected += classifier.classify(config, stimulus.empty_links(stubs, [link])).words
        if expected != case["expected"][index].tolist():
            mismatches += 1
            if mismatches < 4:
                log(f"verify {folder}: line {index} expected {case['expected'][index].tolist()} model {expected}")
    if mismatches:
        raise SystemExit(f"verify {folder}: FAIL, {mismatches} lines differ")
    log(f"verify {folder}: {len(indices)} lines agree, {bad_frames} bad frames")
    return bad_frames


def write_directed(out, name, config, data, description, counts_wanted, seed):
    # Load only the table entries the data use, then write and check the case
    used = np.zeros(config.pattern.shape, dtype=bool)
    used_mean = np.zeros(config.mean.shape, dtype=bool)
    classifier.classify_many(config, data, used=used, used_mean=used_mean)

    stream = stimulus.HostStream()
    loaded = stimulus.load_tables(stream, config, pattern_mask=used, mean_mask=used_mean)
    leadin = stimulus.lead_in(len(stream.request), 8, 16)
    stubs = np.concatenate([np.zeros((leadin + CHECK_OFFSET, 12, 2), np.uint16), data,
                            np.zeros((TAIL, 12, 2), np.uint16)])
    start_bx = start_of(leadin)
    log(f"{name}: {len(stream.request)} host bytes, lead-in {leadin} crossings, start_bx {start_bx}")
    expected = stimulus.write_case(out, loaded, stubs, start_bx, CHECK_OFFSET, stream, seed,
                                   description, log=log)
    counts = (expected[:, :3] != 0).sum(axis=1)[leadin + CHECK_OFFSET:leadin + CHECK_OFFSET + len(data)]
    log(f"{name}: candidates per data crossing {counts.tolist()}")
    if counts.tolist() != counts_wanted:
        raise SystemExit(f"{name}: unexpected candidate counts")
    verify(out, 10, 0)


def two_muon_ghost(out, fitted, seed):
    # Muon A on stub 0 and muon C on stub 1 of every layer. A's layer 1 hit
    # sits right of A and C's layer 5 hit left of C, so A's second candidate
    # (reference in layer 1) takes C's stub in layer 5.
    a_phi = np.full(12, 500)
    a_phi[1], a_phi[5] = 503, 494
    c_phi = np.array([520, 524, 517, 523, 516, 508, 524, 517, 523, 516, 524, 517])

    # Fill class 1 with a peaked entry, so that ranking follows the spread
    config = classifier.Config(10)
    config.pt_code[:] = fitted.pt_code
    offsets = np.arange(-64, 64)
    words = np.maximum(0, 48 - np.abs(offsets)).astype(np.uint32)
    for r in range(8):
        config.pattern[0, :, r * 128:(r + 1) * 128] = words

    def crossing(shift, with_c=True):
        stubs = np.zeros((12, 2), dtype=np.uint16)
        for layer in range(12):
            stubs[layer, 0] = formats.pack_stub(1, 3, int(a_phi[layer] + shift))
            if with_c:
                stubs[layer, 1] = formats.pack_stub(1, 5, int(c_phi[layer] + shift))
        return stubs

    # Check the case before writing it
    result = classifier.classify(config, crossing(0))
    order = [candidate.ref for candidate in result.ranked]
    pairwise = testing.pairwise_ghost_busting(result.ranked)
    if order != [0, 2, 1, 3] or [c.ref for c in result.kept] != [0, 1] or len(pairwise) != 1:
        raise SystemExit(f"two_muon_ghost: construction broken, rank {order}, "
                         f"kept {[c.ref for c in result.kept]}, pairwise {len(pairwise)}")
    log("two_muon_ghost: greedy keeps A1 and C1, pairwise keeps A1 only")

    # Place the pair, an empty crossing, the pair moved twice and A alone
    data = np.stack([crossing(0), np.zeros((12, 2), np.uint16), crossing(-300),
                     crossing(200, with_c=False), crossing(317)])
    write_directed(out, "two_muon_ghost", config, data,
                   "two close muons where pairwise ghost busting would keep one", [2, 0, 2, 1, 2], seed)


def three_muons(out, fitted, seed):
    # Give each muon a base phi, a bend per layer, a triplet and a class
    # position, so that P, Q, S and R get classes 1, 5, 10 and 9
    muons = {"P": (100, 0, 0, 0), "Q": (350, 8, 1, 1), "S": (600, 4, 3, 0), "R": (850, -6, 2, 2)}
    wobble = [0, 2, -1, 3, -2, 1, 0, -3, 2, -1, 1, -2]

    # Share out the 24 stub positions. The default priority list takes the
    # reference hits from layer 0 stub 0, layer 0 stub 1, layer 1 stub 0 and
    # layer 1 stub 1, so Q also owns the fourth and gives a ghost.
    three = {(0, 0): "P", (0, 1): "Q", (1, 0): "R", (1, 1): "Q"}
    three.update({(layer, 0): "R" for layer in range(2, 12)})
    three.update({(layer, 1): "P" for layer in range(2, 8)})
    three.update({(layer, 1): "Q" for layer in range(8, 12)})

    # Give S the fourth reference hit instead, so four candidates survive
    four = {(0, 0): "P", (0, 1): "Q", (1, 0): "R", (1, 1): "S"}
    four.update({(layer, 0): "P" for layer in range(2, 8)})
    four.update({(layer, 0): "R" for layer in range(8, 12)})
    four.update({(layer, 1): "Q" for layer in range(2, 7)})
    four.update({(layer, 1): "S" for layer in range(7, 12)})

    # Fill each muon's class with a peaked entry and its bend as the mean
    config = classifier.Config(10)
    config.pt_code[:] = fitted.pt_code
    offsets = np.arange(-64, 64)
    words = np.maximum(0, 48 - np.abs(offsets)).astype(np.uint32)
    for base, bend, triplet, position in muons.values():
        for r in range(8):
            config.pattern[triplet, :, r * 128:(r + 1) * 128] |= words << (6 * position)
            config.mean[triplet, :, r] = bend * (np.arange(12) - r)

    def crossing(layout, shift=0, without=""):
        stubs = np.zeros((12, 2), dtype=np.uint16)
        for (layer, stub), name in layout.items():
            if name not in without:
                base, bend = muons[name][:2]
                stubs[layer, stub] = formats.pack_stub(1, 3, base + bend * layer + wobble[layer] + shift)
        return stubs

    # Check the case before writing it
    result = classifier.classify(config, crossing(three))
    order = [candidate.ref for candidate in result.ranked]
    kept = [candidate.ref for candidate in result.kept]
    classes = [candidate.cls for candidate in result.kept]
    if order != [2, 0, 1, 3] or kept != [2, 0, 1] or classes != [9, 1, 5] or 0 in result.words:
        raise SystemExit(f"three_muons: construction broken, rank {order}, kept {kept}, classes {classes}")
    log("three_muons: R, P and Q kept, Q's second reference hit dropped as a ghost")
    result = classifier.classify(config, crossing(four))
    kept = [candidate.ref for candidate in result.kept]
    emitted = [formats.unpack_candidate(word)[0] for word in result.words]
    if kept != [0, 1, 3, 2] or emitted != [1, 5, 10]:
        raise SystemExit(f"three_muons: four-muon crossing broken, kept {kept}, classes out {emitted}")
    log("three_muons: four kept, P, Q and S sent, R left out")

    # Place the three, an empty crossing, the three moved, P and Q alone, the four and the three moved back
    data = np.stack([crossing(three), np.zeros((12, 2), np.uint16), crossing(three, 100),
                     crossing(three, without="R"), crossing(four), crossing(three, -80)])
    write_directed(out, "three_muons", config, data,
                   "three muons that survive ghost busting, and four where the fourth is left out",
                   [3, 0, 3, 2, 3, 3], seed)


def short(out, fitted, seed, crossings=200, eye_step=8, eye_dwell=16):
    rng = np.random.default_rng(seed)

    # Draw four muon shapes with a layer 0 hit, and two pairs of them
    log(f"short: drawing muon shapes, seed {seed}")
    offsets = []
    while len(offsets) < 4:
        shape, _ = synth.shapes(rng, 1, index=1.0)
        if shape[0, 0] == 0 and (shape[0] != np.iinfo(np.int64).min).sum() >= 9:
            offsets.append(shape[0])
    offsets = np.array(offsets)
    pairs = [(0, 2, 150), (1, 3, 60)]
    data, kind = synth.library_crossings(rng, crossings, offsets, pairs)
    log(f"short: {np.bincount(kind, minlength=4).tolist()} empty, noise, one-muon and two-muon crossings")

    # Take reference hits from layer 0 only, then load what the crossings read
    config = fitted.copy()
    config.priority[2:] &= 0xF
    used = np.zeros(config.pattern.shape, dtype=bool)
    classifier.classify_many(config, data, used=used)
    used &= config.pattern != 0
    used_mean = used.reshape(config.triplets, 12, 8, 128).any(axis=3)
    stream = stimulus.HostStream()
    loaded = stimulus.load_tables(stream, config, eye_step=eye_step, eye_dwell=eye_dwell,
                                  pattern_mask=used, mean_mask=used_mean)
    leadin = stimulus.lead_in(len(stream.request), eye_step, eye_dwell)
    log(f"short: {int((loaded.pattern != 0).sum())} pattern words, {int((loaded.mean != 0).sum())} means, "
        f"{len(stream.request)} host bytes, lead-in {leadin} crossings")

    # Put two CRC errors on link 2 in crossings with a muon on it
    stubs = place(rng, leadin, data)
    first = leadin + CHECK_OFFSET
    carries = [first + index for index in range(crossings) if kind[index] >= 2 and data[index, 6:9].any()]
    errors = [(2, carries[len(carries) // 4]), (2, carries[3 * len(carries) // 4])]
    start_bx = start_of(leadin)
    expected = stimulus.write_case(out, loaded, stubs, start_bx, CHECK_OFFSET, stream, seed,
                                   f"{crossings} crossings of synthetic muons with noise and two CRC errors on link 2",
                                   eye_step=eye_step, eye_dwell=eye_dwell, crc_errors=errors, log=log)
    outputs = (expected[first:first + crossings, :3] != 0).sum(axis=1)
    log(f"short: data crossings with 0 to 3 candidates {np.bincount(outputs, minlength=4).tolist()}")
    bad = verify(out, loaded.triplets, leadin, sample=200, rng=rng)
    if bad != len(errors):
        raise SystemExit(f"short: {bad} bad frames, expected {len(errors)}")


def long_run(out, fitted, seed, crossings, full_tables, eye_step=8, eye_dwell=16):
    rng = np.random.default_rng(seed)
    log(f"long: drawing {crossings} crossings, seed {seed}")
    drawn = synth.crossings(rng, crossings, filled=True)
    log(f"long: muons per crossing {np.bincount(drawn.counts, minlength=3).tolist()}")

    used = used_mean = None
    if not full_tables:
        used = np.zeros(fitted.pattern.shape, dtype=bool)
        used_mean = np.zeros(fitted.mean.shape, dtype=bool)
        classifier.classify_many(fitted, drawn.stubs, used=used, used_mean=used_mean)
    stream = stimulus.HostStream()
    loaded = stimulus.load_tables(stream, fitted, eye_step=eye_step, eye_dwell=eye_dwell,
                                  pattern_mask=used, mean_mask=used_mean)
    leadin = stimulus.lead_in(len(stream.request), eye_step, eye_dwell)
    log(f"long: {len(stream.request)} host bytes, lead-in {leadin} crossings")

    stubs = place(rng, leadin, drawn.stubs)
    start = time.time()
    stimulus.write_case(out, loaded, stubs, start_of(leadin), CHECK_OFFSET, stream, seed,
                        f"{crossings} filled crossings of synthetic muons"
                        + (" with full tables" if full_tables else ""),
                        eye_step=eye_step, eye_dwell=eye_dwell, log=log)
    log(f"long: case written in {time.time() - start:.1f} s")
    verify(out, loaded.triplets, leadin, sample=1000, rng=rng, rest_sample=4000)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=["all", "short", "two_muon_ghost", "three_muons"], default="all")
    parser.add_argument("--crossings", type=int, help="write a long run of this many crossings to --out")
    parser.add_argument("--full-tables", action="store_true")
    parser.add_argument("--out", help="folder of the long run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tables", default=str(TABLES))
    parser.add_argument("--verify", metavar="FOLDER", help="only check an existing case")
    args = parser.parse_args()

    # Check every line of a small case, a sample of a long one
    if args.verify:
        keys = stimulus.read_case(args.verify)["keys"]
        count = int(keys["crossings"])
        if count <= 20000:
            verify(pathlib.Path(args.verify), int(keys["triplets"]), 0)
        else:
            verify(pathlib.Path(args.verify), int(keys["triplets"]), count, sample=5000,
                   rng=np.random.default_rng(args.seed))
        return

    fitted = tables.load(args.tables)
    if args.crossings:
        if not args.out:
            parser.error("--crossings needs --out")
        long_run(pathlib.Path(args.out), fitted, args.seed, args.crossings, args.full_tables)
        return
    cases = ROOT / "tests" / "cases"
    if args.case in ("all", "two_muon_ghost"):
        two_muon_ghost(cases / "two_muon_ghost", fitted, args.seed)
    if args.case in ("all", "three_muons"):
        three_muons(cases / "three_muons", fitted, args.seed)
    if args.case in ("all", "short"):
        short(cases / "short", fitted, args.seed)


if __name__ == "__main__":
    main()

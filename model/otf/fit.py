# Table fit
#
# Prompt triplets 0..4 hold negative muons and 5..9 positive ones, in rising
# pT. Each charge has 15 classes on log-spaced pT bins from 2 to 100 GeV, and
# a triplet holds three neighbouring bins. The fit sample is flat in log pT so
# every class gets the same number of muons. The mean of a triplet is the
# rounded median of the distance between layer and reference layer over its
# three classes. The pattern entry is a scaled log2 of the smoothed histogram
# of x = d - mean per class, layer and reference layer, normalized to the
# muons of that class with a hit in the reference layer.

import numpy as np

from . import synth
from .classifier import ADDRESSES, REF_LAYERS, Config
from .formats import LAYERS

PT_LOW = 2.0
PT_HIGH = 100.0
CLASSES_PER_CHARGE = 15
FLOOR = 1e-3
SCALE = 6.0
MUONS_PER_CLASS = 100_000
SEED = 20_260_101


def pt_edges(bins=CLASSES_PER_CHARGE):
    return np.geomspace(PT_LOW, PT_HIGH, bins + 1)


def class_of(charge, pt, first_triplet=0, bins=CLASSES_PER_CHARGE):
    # Negative muons fill the first half of the triplets
    edges = pt_edges(bins)
    index = np.clip(np.searchsorted(edges, pt, side="right") - 1, 0, bins - 1)
    return 3 * first_triplet + np.where(charge < 0, 0, bins) + index + 1


def pt_code(cls, first_triplet=0, bins=CLASSES_PER_CHARGE):
    edges = pt_edges(bins)
    index = cls - 1 - 3 * first_triplet
    negative = index < bins
    index = index % bins
    centre = np.sqrt(edges[index] * edges[index + 1])
    return (int(negative) << 7) | min(127, int(np.rint(centre / 0.5)))


def fit_sample(rng, per_class, detector=synth.DETECTOR, bins=CLASSES_PER_CHARGE):
    # Draw flat in log pT for each charge
    count = per_class * bins
    muons = []
    for charge in (-1, 1):
        pt = np.exp(rng.uniform(np.log(PT_LOW), np.log(PT_HIGH), count))
        phi0 = rng.uniform(detector.phi_low, detector.phi_high, count)
        muons.append(synth.Muons(np.full(count, charge), pt, phi0, np.zeros(count)))
    muons = synth.Muons(*(np.concatenate([getattr(m, name) for m in muons])
                          for name in ("charge", "pt", "phi0", "ip")))
    return muons, synth.muon_hits(rng, muons, detector)


def fit_means(cls, hits, triplets):
    mean = np.zeros((triplets, LAYERS, REF_LAYERS), dtype=np.int64)
    triplet = (cls - 1) // 3
    for t in range(triplets):
        rows = hits[triplet == t]
        for r in range(REF_LAYERS):
            for layer in range(LAYERS):
                both = (rows[:, layer] >= 0) & (rows[:, r] >= 0)
                if both.any():
                    mean[t, layer, r] = np.rint(np.median(rows[both, layer] - rows[both, r]))
    return np.clip(mean, -128, 127)


def fit_patterns(cls, hits, mean, triplets):
    pattern = np.zeros((triplets, LAYERS, ADDRESSES), dtype=np.uint32)
    triplet = (cls - 1) // 3
    position = (cls - 1) % 3
    for r in range(REF_LAYERS):
        has_ref = hits[:, r] >= 0
        for layer in range(LAYERS):
            both = has_ref & (hits[:, layer] >= 0)
            x = hits[both, layer] - hits[both, r] - mean[triplet[both], layer, r]
            inside = (x >= -64) & (x <= 63)
            index = ((triplet[both] * 3 + position[both]) * 128 + x + 64)[inside]
            counts = np.bincount(index, minlength=3 * triplets * 128).reshape(triplets, 3, 128)

            # Smooth with 1-2-1 and normalize to muons with a reference hit
            padded = np.pad(counts.astype(float), ((0, 0), (0, 0), (1, 1)))
            smooth = (padded[..., :-2] + 2 * padded[..., 1:-1] + padded[..., 2:]) / 4
            total = np.bincount(triplet[has_ref] * 3 + position[has_ref],
                                minlength=3 * triplets).reshape(triplets, 3)
            probability = smooth / np.maximum(total, 1)[..., None]

            # Turn into 6-bit log-likelihoods
            with np.errstate(divide="ignore"):
                entry = 1 + np.rint(SCALE * np.log2(probability / FLOOR))
            entry = np.where(probability >= FLOOR, np.clip(entry, 1, 63), 0).astype(np.uint32)
            word = entry[:, 0, :] | entry[:, 1, :] << 6 | entry[:, 2, :] << 12
            pattern[:, layer, r * 128:(r + 1) * 128] = word
    return pattern


def fit(seed=SEED, triplets=10, per_class=MUONS_PER_CLASS, detector=synth.DETECTOR, log=print):
    prompt = 2 * CLASSES_PER_CHARGE // 3
    if triplets < prompt:
        raise ValueError(f"the prompt fit needs {prompt} triplets")
    config = Config(triplets)
    rng = np.random.default_rng(seed)

    log(f"fit: drawing {per_class} muons per class, seed {seed}")
    muons, hits = fit_sample(rng, per_class, detector)
    cls = class_of(muons.charge, muons.pt)

    log("fit: mean distances")
    config.mean[:prompt] = fit_means(cls, hits, prompt)

    log("fit: pattern words")
    config.pattern[:prompt] = fit_patterns(cls, hits, config.mean[:prompt], prompt)

    log("fit: pT codes")
    for c in range(1, 3 * prompt + 1):
        config.pt_code[c] = pt_code(c)
    config.check()
    return config

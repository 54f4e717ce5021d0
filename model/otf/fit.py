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

DISPLACED_PROMPT_TRIPLETS = 6
DISPLACED_PROMPT_BINS = 9
DISPLACED_TRIPLETS = 4
DISPLACED_PT_EDGES = 1.0 / np.linspace(1.0 / PT_LOW, 1.0 / PT_HIGH, 4)
DISPLACED_SEED = 20_260_102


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


def displaced_class_of(charge, pt, d0, triplets):
    # Displaced triplet 2 (q > 0) + (d0 > 0), pT bins of equal width in 1 / pT
    first = triplets - DISPLACED_TRIPLETS
    index = np.clip(np.searchsorted(DISPLACED_PT_EDGES, pt, side="right") - 1, 0, 2)
    triplet = first + 2 * (np.asarray(charge) > 0) + (np.asarray(d0) > 0)
    return 3 * triplet + index + 1


def displaced_pt_code(cls, triplets):
    index = cls - 1 - 3 * (triplets - DISPLACED_TRIPLETS)
    negative = index < 6
    edges = DISPLACED_PT_EDGES
    centre = np.sqrt(edges[index % 3] * edges[index % 3 + 1])
    return (int(negative) << 7) | min(127, int(np.rint(centre / 0.5)))


def displaced_sample(rng, per_class, detector=synth.DETECTOR, d0_max=synth.D0_MAX):
    # Per class, flat in 1 / pT within its bin and flat in |d0|
    parts = []
    for charge in (-1, 1):
        for sign in (-1, 1):
            for index in range(3):
                low, high = DISPLACED_PT_EDGES[index], DISPLACED_PT_EDGES[index + 1]
                pt = 1.0 / rng.uniform(1.0 / high, 1.0 / low, per_class)
                phi0 = rng.uniform(detector.phi_low, detector.phi_high, per_class)
                d0 = sign * rng.uniform(0.0, d0_max, per_class)
                parts.append(synth.Muons(np.full(per_class, charge), pt, phi0, d0))
    muons = synth.Muons(*(np.concatenate([getattr(m, name) for m in parts])
                          for name in ("charge", "pt", "phi0", "ip")))
    return muons, synth.muon_hits(rng, muons, detector)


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


def fit_displaced(seed=DISPLACED_SEED, triplets=10, per_class=MUONS_PER_CLASS, detector=synth.DETECTOR,
                  log=print):
    # Six prompt triplets with nine classes per charge, then four displaced ones
    prompt = DISPLACED_PROMPT_TRIPLETS
    if triplets < prompt + DISPLACED_TRIPLETS:
        raise ValueError(f"the displaced fit needs {prompt + DISPLACED_TRIPLETS} triplets")
    config = Config(triplets, image=1)
    first = triplets - DISPLACED_TRIPLETS
    rng = np.random.default_rng(seed)
    bins = DISPLACED_PROMPT_BINS

    log(f"fit: drawing {per_class} prompt muons per class, seed {seed}")
    muons, hits = fit_sample(rng, per_class, detector, bins)
    cls = class_of(muons.charge, muons.pt, bins=bins)
    log("fit: prompt mean distances and pattern words")
    config.mean[:prompt] = fit_means(cls, hits, prompt)
    config.pattern[:prompt] = fit_patterns(cls, hits, config.mean[:prompt], prompt)

    # Fit the displaced triplets as if they were triplets 0 to 3
    log(f"fit: drawing {per_class} displaced muons per class")
    muons, hits = displaced_sample(rng, per_class, detector)
    cls = displaced_class_of(muons.charge, muons.pt, muons.ip, DISPLACED_TRIPLETS)
    log("fit: displaced mean distances and pattern words")
    config.mean[first:] = fit_means(cls, hits, DISPLACED_TRIPLETS)
    config.pattern[first:] = fit_patterns(cls, hits, config.mean[first:], DISPLACED_TRIPLETS)

    log("fit: pT codes")
    for c in range(1, 3 * prompt + 1):
        config.pt_code[c] = pt_code(c, bins=bins)
    for c in range(3 * first + 1, 3 * triplets + 1):
        config.pt_code[c] = displaced_pt_code(c, triplets)
    config.check()
    return config

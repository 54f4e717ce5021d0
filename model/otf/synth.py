# Synthetic muons in one sector
#
# Phi is in sector units (10 bits). A muon of charge q and transverse momentum
# pT (GeV) crosses the reference surface at phi0. Its hit in logic layer l lies
# at phi0 + q * bend[l] / pT + displacement[l] * d0, smeared by a Gaussian of
# width sqrt(resolution[l]^2 + (scattering[l] / pT)^2). Hits outside 0..1023
# are dropped, and each layer records a hit with its own efficiency.

from dataclasses import dataclass, field

import numpy as np

from .formats import LAYERS, STUBS

PHI_MAX = 1023

# The 1024 units of a sector span 60 degrees
UNITS_PER_RADIAN = 1024 / (np.pi / 3)
D0_MAX = 100.0


@dataclass
class Detector:
    bend: np.ndarray = field(default_factory=lambda: np.array(
        [0, 22, 44, 66, 88, 110, 132, 154, 176, 198, 220, 240], dtype=float))
    resolution: np.ndarray = field(default_factory=lambda: np.array(
        [1.0, 1.0, 1.2, 1.2, 1.5, 1.5, 1.5, 1.5, 2.0, 2.0, 2.5, 2.5]))
    scattering: np.ndarray = field(default_factory=lambda: np.array(
        [0.0, 3.0, 5.0, 7.0, 9.0, 11.0, 13.0, 15.0, 17.0, 19.0, 21.0, 23.0]))
    efficiency: np.ndarray = field(default_factory=lambda: np.array(
        [0.95, 0.94, 0.93, 0.92, 0.95, 0.94, 0.93, 0.92, 0.90, 0.91, 0.92, 0.90]))

    # Toy radius of each logic layer in cm
    radius: np.ndarray = field(default_factory=lambda: 400.0 + 30.0 * np.arange(LAYERS))

    phi_low: int = 80
    phi_high: int = 944

    @property
    def displacement(self):
        # A track that passes the beam line at d0 is seen at radius r off its
        # direction by d0 / r. Count it from the reference surface, per cm of d0.
        return UNITS_PER_RADIAN * (1.0 / self.radius[0] - 1.0 / self.radius)


DETECTOR = Detector()


@dataclass
class Muons:
    charge: np.ndarray
    pt: np.ndarray
    phi0: np.ndarray
    ip: np.ndarray

    def __len__(self):
        return len(self.pt)


def falling_pt(rng, count, low=2.0, high=100.0, index=2.0):
    # Sample pT^-index between low and high by inverting the integral
    u = rng.random(count)
    if index == 1.0:
        return low * (high / low) ** u
    a, b = low ** (1 - index), high ** (1 - index)
    return (a + u * (b - a)) ** (1 / (1 - index))


def draw_muons(rng, count, detector=DETECTOR, pt_low=2.0, pt_high=100.0, index=2.0,
               charge=None, ip_max=0.0):
    pt = falling_pt(rng, count, pt_low, pt_high, index)
    if charge is None:
        signs = np.where(rng.random(count) < 0.5, -1, 1)
    else:
        signs = np.full(count, charge)
    phi0 = rng.uniform(detector.phi_low, detector.phi_high, count)
    ip = rng.uniform(-ip_max, ip_max, count) if ip_max else np.zeros(count)
    return Muons(signs, pt, phi0, ip)


def displaced_muons(rng, count, ip_max=D0_MAX, **options):
    return draw_muons(rng, count, ip_max=ip_max, **options)


def flat_muons(rng, count, detector=DETECTOR, pt_low=2.0, pt_high=100.0, ip_max=0.0):
    # Flat in log pT and in d0, for fits and the report
    pt = np.exp(rng.uniform(np.log(pt_low), np.log(pt_high), count))
    signs = np.where(rng.random(count) < 0.5, -1, 1)
    phi0 = rng.uniform(detector.phi_low, detector.phi_high, count)
    ip = rng.uniform(-ip_max, ip_max, count) if ip_max else np.zeros(count)
    return Muons(signs, pt, phi0, ip)


def ideal_phi(muons, detector=DETECTOR):
    bend = muons.charge[:, None] * detector.bend[None, :] / muons.pt[:, None]
    shift = muons.ip[:, None] * detector.displacement[None, :]
    return muons.phi0[:, None] + bend + shift


def muon_hits(rng, muons, detector=DETECTOR):
    # Return (N, 12) integer phi with -1 where the layer has no hit
    width = np.sqrt(detector.resolution[None, :] ** 2
                    + (detector.scattering[None, :] / muons.pt[:, None]) ** 2)
    phi = np.rint(ideal_phi(muons, detector) + rng.normal(size=(len(muons), LAYERS)) * width)
    seen = rng.random((len(muons), LAYERS)) < detector.efficiency[None, :]
    seen &= (phi >= 0) & (phi <= PHI_MAX)
    return np.where(seen, phi, -1).astype(np.int64)


@dataclass
class Crossings:
    stubs: np.ndarray
    muons: Muons
    hits: np.ndarray
    counts: np.ndarray


def crossings(rng, count, detector=DETECTOR, multiplicity=(0.15, 0.65, 0.20), noise=0.8,
              filled=False, **muon_options):
    # Draw muons per crossing, then noise stubs
    counts = rng.choice(len(multiplicity), size=count, p=multiplicity)
    total = int(counts.sum())
    muons = draw_muons(rng, total, detector, **muon_options)
    hits = muon_hits(rng, muons, detector)
    owner = np.repeat(np.arange(count), counts)
    noise_counts = rng.poisson(noise, size=count)
    if filled:
        noise_counts = np.where((counts == 0) & (noise_counts == 0), 1, noise_counts)
    stubs = place_stubs(rng, count, owner, hits, noise_counts)
    return Crossings(stubs, muons, hits, counts)


def single_crossings(rng, muons, detector=DETECTOR, noise=0.8):
    # One given muon per crossing, with Poisson noise stubs
    hits = muon_hits(rng, muons, detector)
    count = len(muons)
    stubs = place_stubs(rng, count, np.arange(count), hits, rng.poisson(noise, size=count))
    return stubs, hits


def place_stubs(rng, count, owner, hits, noise_counts):
    # Collect (crossing, layer, phi) for muon hits, then noise
    crossing_index, layer_index = np.nonzero(hits >= 0)
    stub_crossing = owner[crossing_index]
    stub_layer = layer_index
    stub_phi = hits[crossing_index, layer_index]
    noise_owner = np.repeat(np.arange(count), noise_counts)
    stub_crossing = np.concatenate([stub_crossing, noise_owner])
    stub_layer = np.concatenate([stub_layer, rng.integers(0, LAYERS, len(noise_owner))])
    stub_phi = np.concatenate([stub_phi, rng.integers(0, PHI_MAX + 1, len(noise_owner))])

    # Shuffle, then take the first two per layer so both positions get used
    order = rng.permutation(len(stub_phi))
    stub_crossing, stub_layer, stub_phi = stub_crossing[order], stub_layer[order], stub_phi[order]
    order = np.lexsort((np.arange(len(stub_phi)), stub_layer, stub_crossing))
    stub_crossing, stub_layer, stub_phi = stub_crossing[order], stub_layer[order], stub_phi[order]
    key = stub_crossing * LAYERS + stub_layer
    first = np.r_[True, key[1:] != key[:-1]]
    group_start = np.maximum.accumulate(np.where(first, np.arange(len(key)), 0))
    position = np.arange(len(key)) - group_start
    keep = position < STUBS

    quality = rng.integers(1, 32, len(stub_phi))
    stubs = np.zeros((count, LAYERS, STUBS), dtype=np.uint16)
    stubs[stub_crossing[keep], stub_layer[keep], position[keep]] = (
        (1 << 15) | (quality[keep] << 10) | stub_phi[keep])
    return stubs


def shapes(rng, count, detector=DETECTOR, **muon_options):
    # Hit offsets of a few muons from their phi0, to be replayed at other phi
    muons = draw_muons(rng, count, detector, **muon_options)
    hits = muon_hits(rng, muons, detector)
    centre = np.rint(muons.phi0).astype(np.int64)[:, None]
    return np.where(hits >= 0, hits - centre, np.iinfo(np.int64).min), muons


def library_crossings(rng, count, offsets, pairs, kinds=(0.10, 0.10, 0.55, 0.25), noise_stubs=3):
    # Crossings that are empty, noise only, one library muon or one library
    # pair, each placed at a random phi. Reusing a few shapes keeps the set of
    # table entries that the crossings read small.
    missing = np.iinfo(np.int64).min
    stubs = np.zeros((count, LAYERS, STUBS), dtype=np.uint16)
    kind = rng.choice(4, size=count, p=kinds)
    for index in range(count):
        if kind[index] == 1:
            for layer in rng.choice(LAYERS, noise_stubs, replace=False):
                stubs[index, layer, 0] = (1 << 15) | int(rng.integers(1, 32)) << 10 | int(rng.integers(0, PHI_MAX + 1))
            continue
        if kind[index] == 2:
            shape = offsets[rng.integers(len(offsets))]
            placed = [(shape, int(rng.integers(150, 870)))]
        elif kind[index] == 3:
            first, second, separation = pairs[rng.integers(len(pairs))]
            phi = int(rng.integers(150, 870 - separation))
            placed = [(offsets[first], phi), (offsets[second], phi + separation)]
        else:
            continue

        # Fill stub 0 first, then stub 1
        position = np.zeros(LAYERS, dtype=int)
        for shape, phi in placed:
            for layer in range(LAYERS):
                if shape[layer] != missing and 0 <= shape[layer] + phi <= PHI_MAX:
                    stubs[index, layer, position[layer]] = (
                        (1 << 15) | int(rng.integers(1, 32)) << 10 | int(shape[layer] + phi))
                    position[layer] += 1
    return stubs, kind

# Muon samples and candidate matching for fits and the report

from dataclasses import dataclass

import numpy as np

from . import classifier, network, synth

MATCH_WINDOW = 4
REFERENCE_LAYERS = 8


@dataclass
class Sample:
    muons: synth.Muons
    stubs: np.ndarray
    hits: np.ndarray


def draw(rng, count, displaced, noise=0.8):
    # One muon per crossing, flat in log pT, |d0| flat up to its limit when displaced
    muons = synth.flat_muons(rng, count, ip_max=synth.D0_MAX if displaced else 0.0)
    stubs, hits = synth.single_crossings(rng, muons, noise=noise)
    return Sample(muons, stubs, hits)


def matched(words, hits, window=MATCH_WINDOW):
    # First output candidate whose phi lies within the window of one of the
    # muon's hits in a reference layer, or -1
    words = words.astype(np.int64)
    phi = (words >> 12) & 0x3FF
    present = (words >> 26) & 0x3F != 0
    reference = hits[:, :REFERENCE_LAYERS]
    close = (np.abs(phi[:, :, None] - reference[:, None, :]) <= window) & (reference[:, None, :] >= 0)
    found = close.any(axis=2) & present
    return np.where(found.any(axis=1), found.argmax(axis=1), -1)


@dataclass
class Classified:
    words: np.ndarray
    index: np.ndarray
    features: np.ndarray

    @property
    def found(self):
        return self.index >= 0

    def field(self, shift, width):
        rows = np.arange(len(self.index))
        word = self.words[rows, np.maximum(self.index, 0)].astype(np.int64)
        return np.where(self.found, (word >> shift) & ((1 << width) - 1), 0)


def classify(config, sample, log=None):
    # Classify a sample and gather the network features of the matched candidate
    words, details = classifier.classify_many(config, sample.stubs, details=True)
    index = matched(words, sample.hits)
    rows = np.arange(len(index))
    column = np.maximum(index, 0)
    phi = sample.stubs.astype(np.int64) & 0x3FF
    phi_ref = (words[rows, column].astype(np.int64) >> 12) & 0x3FF
    features = network.features_many(phi, phi_ref, details["output_mask"][rows, column])
    if log:
        log(f"classified {len(index)} crossings, {int((index >= 0).sum())} muons found")
    return Classified(words, index, features)

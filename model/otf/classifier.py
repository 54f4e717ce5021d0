# Golden-pattern classifier

from dataclasses import dataclass, field

import numpy as np

from . import network as network_module
from .formats import LAYERS, STUBS

REF_LAYERS = 8
REFS = 4
PRIORITY_ENTRIES = 16
ADDRESSES = 1024
WINDOW_LOW = -64
WINDOW_HIGH = 63
OUTPUTS = 3
FIRED_MIN = 3
FIRED_BITS = 0x555555
DISPLACED_TRIPLETS = 4


def default_priority():
    return np.array([(1 << 4) | ((entry // 2) << 1) | (entry % 2)
                     for entry in range(PRIORITY_ENTRIES)], dtype=np.int64)


class Config:
    def __init__(self, triplets, displaced=None, image=0):
        self.triplets = triplets
        self.image = image
        self.pattern = np.zeros((triplets, LAYERS, ADDRESSES), dtype=np.uint32)
        self.mean = np.zeros((triplets, LAYERS, REF_LAYERS), dtype=np.int64)
        self.priority = default_priority()
        self.pt_code = np.zeros(64, dtype=np.int64)
        self.displaced = np.zeros(triplets, dtype=bool)
        if displaced is not None:
            self.displaced[:] = displaced
        elif image == 1:
            self.displaced[-DISPLACED_TRIPLETS:] = True

        # The displaced image starts with zero weights, like the device
        self.network = network_module.Network() if image == 1 else None

    @property
    def classes(self):
        return 3 * self.triplets

    def copy(self):
        other = Config(self.triplets, self.displaced, self.image)
        other.pattern[:] = self.pattern
        other.mean[:] = self.mean
        other.priority[:] = self.priority
        other.pt_code[:] = self.pt_code
        if self.network is not None:
            other.network = self.network.copy()
        return other

    def check(self):
        if self.pattern.shape != (self.triplets, LAYERS, ADDRESSES):
            raise ValueError("pattern table has the wrong shape")
        if self.mean.shape != (self.triplets, LAYERS, REF_LAYERS):
            raise ValueError("mean table has the wrong shape")
        if self.pattern.max(initial=0) >= 1 << 18:
            raise ValueError("pattern word wider than 18 bits")
        if self.mean.min(initial=0) < -128 or self.mean.max(initial=0) > 127:
            raise ValueError("mean outside 8-bit signed range")
        if self.priority.shape != (PRIORITY_ENTRIES,) or self.priority.max() >= 32:
            raise ValueError("priority list must be 16 entries of 5 bits")
        if self.pt_code.shape != (64,) or self.pt_code.max() >= 256 or self.pt_code.min() < 0:
            raise ValueError("pT code table must be 64 entries of 8 bits")
        if (self.network is None) != (self.image == 0):
            raise ValueError("the displaced image, and only it, has a network")
        if self.network is not None:
            self.network.check()


@dataclass
class RefHit:
    layer: int
    stub: int
    phi: int
    entry: int


@dataclass
class Candidate:
    cls: int
    fired: int
    sum: int
    ref: int
    mask: int
    phi: int

    def rank_key(self):
        return (-self.fired, -self.sum, self.ref, self.cls)


@dataclass
class Result:
    words: list
    refs: list
    candidates: list
    kept: list
    ranked: list = field(default_factory=list)
    addresses: set = field(default_factory=set)
    network: list = field(default_factory=list)


def saturate(value, low, high):
    return max(low, min(high, value))


def stub_use(mask):
    # Turn a stub-use mask into one bit per stub (bit 2l + s)
    fired = mask & FIRED_BITS
    second = (mask >> 1) & FIRED_BITS
    return (fired & ~second) | ((fired & second) << 1)


def shares_stub(mask_a, mask_b):
    return (stub_use(mask_a) & stub_use(mask_b)) != 0


def select_refs(priority, stubs):
    refs = []
    for entry, value in enumerate(priority):
        value = int(value)
        layer, stub = (value >> 1) & 7, value & 1
        word = int(stubs[layer][stub])
        if value >> 4 & 1 and word >> 15 & 1:
            refs.append(RefHit(layer, stub, word & 0x3FF, entry))
            if len(refs) == REFS:
                break
    return refs


def ghost_bust(ranked):
    kept, used = [], 0
    for candidate in ranked:
        use = stub_use(candidate.mask)
        if use & used == 0:
            kept.append(candidate)
            used |= use
    return kept


def classify(config, stubs):
    stubs = np.asarray(stubs)
    refs = select_refs(config.priority, stubs)
    addresses = set()
    candidates = []

    for index, ref in enumerate(refs):
        best = None
        for triplet in range(config.triplets):
            fired = [0, 0, 0]
            total = [0, 0, 0]
            mask = [0, 0, 0]

            for layer in range(LAYERS):
                # Keep the nearer stub in the window, stub 0 on a tie
                chosen = None
                for stub in range(STUBS):
                    word = int(stubs[layer][stub])
                    if not word >> 15 & 1:
                        continue
                    distance = saturate((word & 0x3FF) - ref.phi, -256, 255)
                    x = distance - int(config.mean[triplet, layer, ref.layer])
                    if WINDOW_LOW <= x <= WINDOW_HIGH and (chosen is None or abs(x) < abs(chosen[1])):
                        chosen = (stub, x)
                if chosen is None:
                    continue

                # Read the pattern word
                stub, x = chosen
                address = (ref.layer << 7) | (x + 64)
                addresses.add((triplet, layer, address))
                word = int(config.pattern[triplet, layer, address])
                for position in range(3):
                    entry = (word >> (6 * position)) & 0x3F
                    if entry:
                        fired[position] += 1
                        total[position] += entry
                        mask[position] |= (1 | (stub << 1)) << (2 * layer)

            # Keep the best valid class over all triplets
            for position in range(3):
                if fired[position] < FIRED_MIN:
                    continue
                candidate = Candidate(3 * triplet + position + 1, fired[position], total[position],
                                      index, mask[position], ref.phi)
                if best is None or candidate.rank_key() < best.rank_key():
                    best = candidate

        if best is not None:
            candidates.append(best)

    ranked = sorted(candidates, key=Candidate.rank_key)
    kept = ghost_bust(ranked)
    words = [0] * OUTPUTS
    outputs = []
    for position, candidate in enumerate(kept[:OUTPUTS]):
        if config.network is None:
            words[position] = candidate_word(config, candidate.cls, candidate.fired, candidate.phi)
            continue

        # Replace pT magnitude and impact parameter by the network's
        output = network_module.evaluate(
            config.network, network_module.features(stubs, candidate.phi, candidate.mask))
        outputs.append(output)
        pt = network_module.pt_field(config.pt_code[candidate.cls], output.pt_mag)
        words[position] = candidate_word(config, candidate.cls, candidate.fired, candidate.phi,
                                         output.ip, pt)
    return Result(words, refs, candidates, kept, ranked, addresses, outputs)


def candidate_word(config, cls, fired, phi, ip=0, pt=None):
    if pt is None:
        pt = int(config.pt_code[cls])
    return ((cls << 26) | (fired << 22) | (phi << 12)
            | ((pt & 0xFF) << 4) | (ip & 0xF))


def classify_many(config, stubs, chunk=32768, used=None, details=False, used_mean=None):
    stubs = np.asarray(stubs)
    count = stubs.shape[0]
    words = np.zeros((count, OUTPUTS), dtype=np.uint32)
    extra = {}
    if details:
        extra = {"cls": np.zeros((count, REFS), dtype=np.int64),
                 "fired": np.zeros((count, REFS), dtype=np.int64),
                 "sum": np.zeros((count, REFS), dtype=np.int64),
                 "mask": np.zeros((count, REFS), dtype=np.int64),
                 "kept": np.zeros((count, REFS), dtype=bool),
                 "output_mask": np.zeros((count, OUTPUTS), dtype=np.int64)}
    for start in range(0, count, chunk):
        part = slice(start, min(count, start + chunk))
        block = _classify_block(config, stubs[part], used, used_mean)
        words[part] = block["words"]
        for name in extra:
            extra[name][part] = block[name]
    if details:
        return words, extra
    return words


def _classify_block(config, stubs, used, used_mean=None):
    stubs = stubs.astype(np.int64)
    count = stubs.shape[0]
    rows = np.arange(count)
    valid = (stubs >> 15) & 1 == 1
    phi = stubs & 0x3FF

    # Walk the priority list for the first four valid entries
    priority = config.priority.astype(np.int64)
    entry_layer = (priority >> 1) & 7
    entry_stub = priority & 1
    entry_on = (priority >> 4) & 1 == 1
    taken = valid[:, entry_layer, entry_stub] & entry_on[None, :]
    order = np.cumsum(taken, axis=1)
    ref_valid = np.zeros((count, REFS), dtype=bool)
    ref_layer = np.zeros((count, REFS), dtype=np.int64)
    ref_phi = np.zeros((count, REFS), dtype=np.int64)
    for index in range(REFS):
        match = taken & (order == index + 1)
        present = match.any(axis=1)
        entry = match.argmax(axis=1)
        ref_valid[:, index] = present
        ref_layer[:, index] = np.where(present, entry_layer[entry], 0)
        ref_phi[:, index] = np.where(present, phi[rows, entry_layer[entry], entry_stub[entry]], 0)

    # Form saturated distances for every reference hit
    distance = np.clip(phi[:, None, :, :] - ref_phi[:, :, None, None], -256, 255)
    present = valid[:, None, :, :] & ref_valid[:, :, None, None]

    if used_mean is not None:
        layer_has_stub = valid.any(axis=2)
        for index in range(REFS):
            for r in np.unique(ref_layer[ref_valid[:, index], index]):
                rows_r = ref_valid[:, index] & (ref_layer[:, index] == r)
                used_mean[:, layer_has_stub[rows_r].any(axis=0), r] = True

    best_score = np.full((count, REFS), -1, dtype=np.int64)
    best_mask = np.zeros((count, REFS), dtype=np.int64)
    layer_offset = np.arange(LAYERS) * ADDRESSES
    shifts = 2 * np.arange(LAYERS)

    for triplet in range(config.triplets):
        # Subtract the mean and apply the window
        mean = config.mean[triplet].astype(np.int64)[:, ref_layer].transpose(1, 2, 0)
        x = distance - mean[..., None]
        inside = present & (x >= WINDOW_LOW) & (x <= WINDOW_HIGH)
        second = inside[..., 1] & (~inside[..., 0] | (np.abs(x[..., 1]) < np.abs(x[..., 0])))
        hit = inside[..., 0] | inside[..., 1]
        x_near = np.where(second, x[..., 1], x[..., 0])

        # Read the pattern words
        address = (ref_layer[:, :, None] << 7) | (x_near + 64)
        address = np.where(hit, address, 0)
        table = config.pattern[triplet].reshape(-1).astype(np.int64)
        word = np.where(hit, table[layer_offset + address], 0)
        if used is not None:
            flat = np.unique((layer_offset + address)[hit])
            used[triplet, flat // ADDRESSES, flat % ADDRESSES] = True

        # Count fired layers and sum per class
        for position in range(3):
            entry = (word >> (6 * position)) & 0x3F
            fired_layer = entry != 0
            fired = fired_layer.sum(axis=2)
            total = entry.sum(axis=2)
            mask = ((fired_layer | (fired_layer & second) << 1).astype(np.int64) << shifts).sum(axis=2)
            cls = 3 * triplet + position + 1
            score = np.where(fired >= FIRED_MIN, (fired << 16) | (total << 6) | (63 - cls), -1)
            better = score > best_score
            best_score = np.where(better, score, best_score)
            best_mask = np.where(better, mask, best_mask)

    # Rank the candidates of a crossing
    exists = best_score >= 0
    fired = np.where(exists, best_score >> 16, 0)
    total = np.where(exists, (best_score >> 6) & 0x3FF, 0)
    cls = np.where(exists, 63 - (best_score & 0x3F), 0)
    rank = np.where(exists, (best_score >> 6 << 8) | ((REFS - 1 - np.arange(REFS)) << 6)
                    | (best_score & 0x3F), -1)
    order = np.argsort(-rank, axis=1, kind="stable")

    # Greedy ghost busting in rank order
    mask_fired = best_mask & FIRED_BITS
    mask_second = (best_mask >> 1) & FIRED_BITS
    use = (mask_fired & ~mask_second) | ((mask_fired & mask_second) << 1)
    used_stubs = np.zeros(count, dtype=np.int64)
    kept = np.zeros((count, REFS), dtype=bool)
    words = np.zeros((count, OUTPUTS), dtype=np.int64)
    output_mask = np.zeros((count, OUTPUTS), dtype=np.int64)
    outputs = np.zeros(count, dtype=np.int64)
    pt_code = config.pt_code.astype(np.int64) & 0xFF
    for position in range(REFS):
        index = order[:, position]
        candidate_use = use[rows, index]
        keep = exists[rows, index] & ((candidate_use & used_stubs) == 0)
        used_stubs = np.where(keep, used_stubs | candidate_use, used_stubs)
        kept[rows, index] = keep

        # Emit the first three kept
        emit = keep & (outputs < OUTPUTS)
        candidate_cls = cls[rows, index]
        word = ((candidate_cls << 26) | (fired[rows, index] << 22) | (ref_phi[rows, index] << 12)
                | (pt_code[candidate_cls] << 4))
        slot = np.minimum(outputs, OUTPUTS - 1)
        words[rows[emit], slot[emit]] = word[emit]
        output_mask[rows[emit], slot[emit]] = best_mask[rows, index][emit]
        outputs = outputs + emit

    # Run the network on every output candidate
    if config.network is not None:
        for position in range(OUTPUTS):
            present = words[:, position] != 0
            x = network_module.features_many(phi, (words[:, position] >> 12) & 0x3FF,
                                             output_mask[:, position])
            pt_mag, ip = network_module.evaluate_many(config.network, x)
            pt = (pt_code[(words[:, position] >> 26) & 0x3F] & 0x80) | pt_mag
            replaced = (words[:, position] & ~0xFFF) | (pt << 4) | ip
            words[:, position] = np.where(present, replaced, 0)

    return {"words": words.astype(np.uint32), "cls": cls, "fired": fired, "sum": total,
            "mask": np.where(exists, best_mask, 0), "kept": kept, "output_mask": output_mask}

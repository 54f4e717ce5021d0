# Plain reference with planted defects

from collections import namedtuple

import numpy as np

ORBIT = 3564

Candidate = namedtuple("Candidate", "cls fired sum ref mask phi")
Hit = namedtuple("Hit", "layer stub phi")
Result = namedtuple("Result", "words refs candidates kept")
Estimate = namedtuple("Estimate", "pt_mag ip")

DEFECTS = (
    # formats
    "crc_polynomial", "crc_initial", "crc_lsb_first", "crc_final_xor", "crc_no_bx",
    "crc_truncated", "sync_plain", "sync_inverted", "sync_marker_early",
    "stub_quality_shift", "candidate_pt_ip_swapped", "candidate_phi_shift",
    "frame_lanes_reversed", "frame_sync_low", "frame_crc_low", "decode_no_bx",
    "idle_crc_parity", "idle_marker",
    # classifier
    "priority_ignore_enable", "priority_take_invalid", "priority_no_repeat",
    "priority_pad_refs", "priority_eight_refs", "config_default_zero",
    "distance_wrap", "window_upper_64", "window_lower_65", "window_lower_63",
    "window_upper_62", "address_offset", "address_no_ref_layer",
    "mean_added", "mean_transposed", "mean_triplet_0",
    "tie_stub_1", "nearest_before_window", "nearest_by_entry", "nearest_takes_invalid",
    "fired_zero_entry", "min_fired_2", "min_fired_4",
    "rank_sum_first", "rank_ref_first", "rank_class_first", "rank_high_class",
    "first_valid_triplet", "triplet_limit_10", "sum_9_bits",
    "ghost_pairwise", "ghost_none", "ghost_layer_only", "mask_all_hits",
    "mask_any_class", "truncate_before_ghost", "output_lowest_three",
    "pt_index_minus_1", "pt_for_empty", "many_shift", "many_tie_stub_1", "many_distance_wrap",
    # network
    "network_hidden_shift_6", "network_output_shift_7", "network_round_shift", "network_bias_after_shift",
    "network_no_relu", "network_hidden_cap_127", "network_pt_cap_255", "network_ip_wraps",
    "network_input_wraps", "network_input_stub_0", "network_unfired_layers", "network_reference_layer_0",
    "network_no_charge", "network_empty_candidate", "network_first_mask", "network_default_nonzero",
    "many_network_first_mask",
)


class Network:
    def __init__(self):
        self.w1 = np.zeros((7, 12), dtype=np.int64)
        self.b1 = np.zeros(7, dtype=np.int64)
        self.w2 = np.zeros((2, 7), dtype=np.int64)
        self.b2 = np.zeros(2, dtype=np.int64)


class Config:
    def __init__(self, triplets, defect=None, image=0):
        self.triplets = triplets
        self.image = image
        self.network = Network() if image == 1 else None
        if defect == "network_default_nonzero" and image == 1:
            self.network.b2[:] = 64
        self.pattern = np.zeros((triplets, 12, 1024), dtype=np.uint32)
        self.mean = np.zeros((triplets, 12, 8), dtype=np.int64)
        self.priority = np.arange(16, 32, dtype=np.int64)
        if defect == "config_default_zero":
            self.priority[:] = 0
        self.pt_code = np.zeros(64, dtype=np.int64)


class Reference:
    def __init__(self, defect=None):
        assert defect is None or defect in DEFECTS, defect
        self.defect = defect

    def has(self, name):
        return self.defect == name

    # formats

    def crc8(self, message):
        message = [int(b) for b in message]
        if self.has("crc_truncated"):
            message = message[:-4]
        if self.has("crc_lsb_first"):
            message = message[::-1]
        crc = 0x00 if self.has("crc_initial") else 0xFF
        polynomial = 0x31 if self.has("crc_polynomial") else 0x07
        for bit in message:
            feedback = (crc >> 7 & 1) ^ bit
            crc = (crc << 1 & 0xFF) ^ (polynomial if feedback else 0)
        return crc ^ 0x55 if self.has("crc_final_xor") else crc

    def frame_crc(self, data, bx):
        bx_bits = [0, 0, 0, 0] if self.has("crc_no_bx") else [(bx >> i) & 1 for i in (3, 2, 1, 0)]
        return self.crc8(bx_bits + [(data >> i) & 1 for i in range(95, -1, -1)])

    def sync_bit(self, bx):
        value = bx % 2 if self.has("sync_plain") or bx != 0 else 1
        if self.has("sync_marker_early") and bx == ORBIT - 1:
            value = 0
        return 1 - value if self.has("sync_inverted") else value

    def pack_stub(self, valid, quality, phi):
        return valid << 15 | quality << (9 if self.has("stub_quality_shift") else 10) | phi

    def unpack_stub(self, word):
        return (word >> 15 & 1, word >> 10 & 0x1F, word & 0x3FF)

    def pack_candidate(self, cls, fired, phi, pt, ip):
        if self.has("candidate_pt_ip_swapped"):
            pt, ip = ip, pt
        phi_shift = 13 if self.has("candidate_phi_shift") else 12
        return (cls << 26 | fired << 22 | phi << phi_shift | pt << 4 | ip) & 0xFFFFFFFF

    def unpack_candidate(self, word):
        return (word >> 26 & 0x3F, word >> 22 & 0xF, word >> 12 & 0x3FF, word >> 4 & 0xFF, word & 0xF)

    def lanes_of(self, frame, sync):
        lanes = []
        for lane in range(8):
            chunk = frame >> 13 * lane & 0x1FFF
            if self.has("frame_sync_low"):
                lanes.append(chunk << 1 | sync)
            else:
                lanes.append(sync << 13 | chunk)
        return lanes[::-1] if self.has("frame_lanes_reversed") else lanes

    def frame_of(self, lanes):
        lanes = list(lanes)[::-1] if self.has("frame_lanes_reversed") else list(lanes)
        frame = 0
        for lane, value in enumerate(lanes):
            chunk = int(value) >> 1 if self.has("frame_sync_low") else int(value)
            frame |= (chunk & 0x1FFF) << 13 * lane
        return frame

    def join(self, data, crc):
        if self.has("frame_crc_low"):
            return data << 8 | crc
        return crc << 96 | data

    def split(self, frame):
        if self.has("frame_crc_low"):
            return frame >> 8, frame & 0xFF
        return frame & (1 << 96) - 1, frame >> 96

    def encode_frame(self, data, bx):
        return self.lanes_of(self.join(data, self.frame_crc(data, bx)), self.sync_bit(bx))

    def decode_frame(self, lanes, bx):
        data, crc = self.split(self.frame_of(lanes))
        check_bx = 0 if self.has("decode_no_bx") else bx
        return data, crc == self.frame_crc(data, check_bx)

    def idle_frame(self, parity):
        bx = parity if self.has("idle_crc_parity") else 0
        sync = 1 if self.has("idle_marker") else parity
        return self.lanes_of(self.join(0, self.frame_crc(0, bx)), sync)

    # classifier

    def Config(self, triplets, image=0):
        return Config(triplets, self.defect, image)

    def reference_hits(self, config, valid, phi):
        hits = []
        for entry in config.priority:
            entry = int(entry)
            layer, stub_index = entry >> 1 & 7, entry & 1
            if not entry >> 4 & 1 and not self.has("priority_ignore_enable"):
                continue
            if not valid[layer, stub_index] and not self.has("priority_take_invalid"):
                continue
            if self.has("priority_no_repeat") and any(
                    (h.layer, h.stub) == (layer, stub_index) for h in hits):
                continue
            hits.append(Hit(layer, stub_index, int(phi[layer, stub_index])))
            if len(hits) == (8 if self.has("priority_eight_refs") else 4):
                break
        while self.has("priority_pad_refs") and len(hits) < 4:
            hits.append(Hit(0, 0, int(phi[0, 0])))
        return hits

    def in_window(self, x):
        low = -65 if self.has("window_lower_65") else -63 if self.has("window_lower_63") else -64
        high = 64 if self.has("window_upper_64") else 62 if self.has("window_upper_62") else 63
        return low <= x <= high

    def distance(self, value):
        if self.has("distance_wrap"):
            return (value + 256) % 512 - 256
        return max(-256, min(255, value))

    def entry(self, config, triplet, layer, ref_layer, x, j):
        offset = 63 if self.has("address_offset") else 64
        ref_bits = 0 if self.has("address_no_ref_layer") else ref_layer
        address = ref_bits << 7 | (x + offset) & 0x7F
        return int(config.pattern[triplet, layer, address]) >> 6 * j & 0x3F

    def nearest(self, config, triplet, ref, valid, phi, j):
        hits = []
        for layer in range(12):
            mean_triplet = 0 if self.has("mean_triplet_0") else triplet
            if self.has("mean_transposed"):
                mean = int(config.mean[mean_triplet, ref.layer, layer % 8])
            else:
                mean = int(config.mean[mean_triplet, layer, ref.layer])
            options = []
            for stub_index in range(2):
                if not valid[layer, stub_index] and not self.has("nearest_takes_invalid"):
                    continue
                d = self.distance(int(phi[layer, stub_index]) - ref.phi)
                x = d + mean if self.has("mean_added") else d - mean
                options.append((abs(x), stub_index, x))
            if self.has("tie_stub_1"):
                options.sort(key=lambda o: (o[0], -o[1]))
            else:
                options.sort()
            if self.has("nearest_before_window"):
                options = options[:1]
            options = [o for o in options if self.in_window(o[2])]
            if self.has("nearest_by_entry"):
                options = [o for o in options
                           if self.entry(config, triplet, layer, ref.layer, o[2], j)]
            hits.append(options[0][1:] if options else None)
        return hits

    def patterns(self, config, triplet, k, ref, valid, phi):
        found = []
        for j in range(3):
            hits = self.nearest(config, triplet, ref, valid, phi, j)
            fired = total = mask = any_mask = hit_mask = 0
            for layer, hit in enumerate(hits):
                if hit is None:
                    continue
                stub_index, x = hit
                hit_mask |= (1 | stub_index << 1) << 2 * layer
                if any(self.entry(config, triplet, layer, ref.layer, x, other) for other in range(3)):
                    any_mask |= (1 | stub_index << 1) << 2 * layer
                value = self.entry(config, triplet, layer, ref.layer, x, j)
                if value == 0 and not self.has("fired_zero_entry"):
                    continue
                fired += 1
                total += value
                mask |= (1 | stub_index << 1) << 2 * layer
            if self.has("mask_all_hits"):
                mask = hit_mask
            if self.has("mask_any_class"):
                mask = any_mask
            if self.has("sum_9_bits"):
                total &= 0x1FF
            least = 2 if self.has("min_fired_2") else 4 if self.has("min_fired_4") else 3
            if fired >= least:
                found.append(Candidate(3 * triplet + j + 1, fired, total, k, mask, ref.phi))
        return found

    def rank(self, candidate):
        c = candidate
        if self.has("rank_sum_first"):
            return (-c.sum, -c.fired, c.ref, c.cls)
        if self.has("rank_ref_first"):
            return (-c.fired, c.ref, -c.sum, c.cls)
        if self.has("rank_class_first"):
            return (-c.fired, -c.sum, c.cls, c.ref)
        if self.has("rank_high_class"):
            return (-c.fired, -c.sum, c.ref, -c.cls)
        return (-c.fired, -c.sum, c.ref, c.cls)

    def shares(self, first, second):
        for layer in range(12):
            a, b = first.mask >> 2 * layer & 3, second.mask >> 2 * layer & 3
            if a & 1 and b & 1 and (a == b or self.has("ghost_layer_only")):
                return True
        return False

    def classify(self, config, stubs):
        stubs = np.asarray(stubs, dtype=np.int64)
        valid = stubs >> 15 & 1
        phi = stubs & 0x3FF
        refs = self.reference_hits(config, valid, phi)

        # pick the best pattern per reference hit
        candidates = []
        triplets = min(config.triplets, 10) if self.has("triplet_limit_10") else config.triplets
        for k, ref in enumerate(refs):
            found = []
            for triplet in range(triplets):
                found += self.patterns(config, triplet, k, ref, valid, phi)
                if found and self.has("first_valid_triplet"):
                    break
            if found:
                candidates.append(min(found, key=self.rank))

        # bust ghosts greedily in rank order
        ordered = sorted(candidates, key=self.rank)
        if self.has("truncate_before_ghost"):
            ordered = ordered[:3]
        kept = []
        for index, candidate in enumerate(ordered):
            if self.has("ghost_none"):
                kept.append(candidate)
            elif self.has("ghost_pairwise"):
                if not any(self.shares(candidate, other) for other in ordered[:index]):
                    kept.append(candidate)
            elif not any(self.shares(candidate, other) for other in kept):
                kept.append(candidate)

        outputs = kept[-3:] if self.has("output_lowest_three") else kept[:3]
        words = []
        for candidate in outputs:
            cls = candidate.cls
            pt = int(config.pt_code[cls - 1 if self.has("pt_index_minus_1") else cls])
            ip = 0
            if config.network is not None:
                mask = outputs[0].mask if self.has("network_first_mask") else candidate.mask
                phi_ref = int(phi[0, 0]) if self.has("network_reference_layer_0") else candidate.phi
                estimate = self.evaluate(config.network, self.features(stubs, phi_ref, mask))
                pt = estimate.pt_mag if self.has("network_no_charge") else pt & 0x80 | estimate.pt_mag
                ip = estimate.ip
            words.append(self.pack_candidate(cls, candidate.fired, candidate.phi, pt & 0xFF, ip & 0xF))
        empty = int(config.pt_code[0]) << 4 if self.has("pt_for_empty") else 0
        if self.has("network_empty_candidate") and config.network is not None:
            estimate = self.evaluate(config.network, [0] * 12)
            empty = self.pack_candidate(0, 0, 0, estimate.pt_mag & 0xFF, estimate.ip & 0xF)
        words += [empty] * (3 - len(words))
        return Result(words, refs, candidates, kept)

    # network

    def features(self, stubs, phi_ref, mask):
        stubs = np.asarray(stubs, dtype=np.int64)
        x = []
        for layer in range(12):
            fired, index = mask >> 2 * layer & 1, mask >> 2 * layer + 1 & 1
            if self.has("network_input_stub_0"):
                index = 0
            if not fired:
                if self.has("network_unfired_layers") and stubs[layer, 0] >> 15 & 1:
                    x.append(self.distance(int(stubs[layer, 0] & 0x3FF) - phi_ref))
                else:
                    x.append(0)
                continue
            value = int(stubs[layer, index] & 0x3FF) - phi_ref
            if self.has("network_input_wraps"):
                x.append((value + 256) % 512 - 256)
            else:
                x.append(max(-256, min(255, value)))
        return x

    def evaluate(self, network, x):
        hidden_shift = 6 if self.has("network_hidden_shift_6") else 7
        output_shift = 7 if self.has("network_output_shift_7") else 6
        cap = 127 if self.has("network_hidden_cap_127") else 255
        g = []
        for h in range(7):
            total = sum(int(network.w1[h, l]) * int(x[l]) for l in range(12))
            if self.has("network_bias_after_shift"):
                a = (total >> hidden_shift) + int(network.b1[h])
            elif self.has("network_round_shift"):
                a = (total + int(network.b1[h]) + (1 << hidden_shift - 1)) >> hidden_shift
            else:
                a = (total + int(network.b1[h])) >> hidden_shift
            g.append(min(a, cap) if self.has("network_no_relu") else min(max(a, 0), cap))
        y = [int(network.b2[k]) + sum(int(network.w2[k, h]) * g[h] for h in range(7)) for k in range(2)]
        pt_mag = max(y[0] >> output_shift, 0)
        pt_mag = min(pt_mag, 255) if self.has("network_pt_cap_255") else min(pt_mag, 127)
        ip = max(y[1] >> output_shift, 0)
        ip = ip & 0xF if self.has("network_ip_wraps") else min(ip, 15)
        return Estimate(pt_mag, ip)

    def classify_many(self, config, stubs):
        single = self
        if self.defect in ("many_tie_stub_1", "many_distance_wrap", "many_network_first_mask"):
            single = Reference(self.defect[len("many_"):])
        rows = [single.classify(config, crossing).words for crossing in stubs]
        if self.has("many_shift") and len(rows) > 1:
            rows = rows[1:] + rows[:1]
        return np.array(rows, dtype=np.uint32).reshape(len(stubs), 3)

# Expected values for the engine unit testbenches

LAYERS = 12
REF_LAYERS = 8
WINDOW_LOW = -64
WINDOW_HIGH = 63

MEAN_BASE = 0x001000
PATTERN_BASE = 0x100000


def saturate(value, low, high):
    return max(low, min(high, value))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(fields):
    """Pack (value, width) pairs, first pair in the most significant bits."""
    word = 0
    for value, width in fields:
        word = (word << width) | to_unsigned(value, width)
    return word


def stub_word(valid, quality, phi):
    return pack([(valid, 1), (quality, 5), (phi, 10)])


def stub_fields(word):
    return (word >> 15) & 1, (word >> 10) & 0x1F, word & 0x3FF


# Prep

def prep(stubs, ref_valid, ref_phi):
    """stubs: two 16-bit words, ref_valid and ref_phi: per lane."""
    hit_valid = 0
    distance = 0
    for lane in range(2):
        for stub in range(2):
            valid, _, phi = stub_fields(stubs[stub])
            bit = 2 * lane + stub
            if valid and ref_valid[lane]:
                hit_valid |= 1 << bit
                value = saturate(phi - ref_phi[lane], -256, 255)
                distance |= to_unsigned(value, 9) << (9 * bit)
    return hit_valid, distance


# Triplet

def mean_address(triplet, layer, ref_layer):
    return MEAN_BASE + 128 * triplet + 8 * layer + ref_layer


def pattern_address(triplet, layer, address):
    return PATTERN_BASE + 16384 * triplet + 1024 * layer + address


def ram_address(ref_layer, x):
    return (ref_layer << 7) | (x + 64)


def nearest_hit(hits, mean):
    """hits: [(valid, d)] for stubs 0 and 1. Returns (stub, x) or None."""
    kept = None
    for stub, (valid, d) in enumerate(hits):
        if not valid:
            continue
        x = d - mean
        if x < WINDOW_LOW or x > WINDOW_HIGH:
            continue
        if kept is None or abs(x) < abs(kept[1]):
            kept = (stub, x)
    return kept


def triplet_lane(pattern, mean, ref_layer, hits):
    """pattern[l][a]: 18-bit words, mean[l][r]: signed, hits[l]: two (valid, d).

    Returns (valid, class_in_triplet, fired, sum, mask) of the best class.
    """
    chosen = [nearest_hit(hits[layer], int(mean[layer][ref_layer])) for layer in range(LAYERS)]

    results = []
    for j in range(3):
        fired = 0
        total = 0
        mask = 0
        for layer, kept in enumerate(chosen):
            if kept is None:
                continue
            stub, x = kept
            entry = (int(pattern[layer][ram_address(ref_layer, x)]) >> (6 * j)) & 0x3F
            if entry == 0:
                continue
            fired += 1
            total += entry
            mask |= (1 | (stub << 1)) << (2 * layer)
        results.append((fired, total, j, mask))

    fired, total, j, mask = max(results, key=lambda r: (r[0], r[1], -r[2]))
    return int(fired >= 3), j, fired, total, mask


def best_word(valid, j, fired, total, mask):
    return pack([(valid, 1), (j, 2), (fired, 4), (total, 10), (mask, 24), (0, 6)])


def pack_hits(lanes):
    """lanes[lane][layer]: two (valid, d). Returns the triplet's hit_valid, distance."""
    hit_valid = 0
    distance = 0
    for layer in range(LAYERS):
        for lane in range(2):
            for stub in range(2):
                valid, d = lanes[lane][layer][stub]
                bit = 4 * layer + 2 * lane + stub
                hit_valid |= int(bool(valid)) << bit
                distance |= to_unsigned(d, 9) << (9 * bit)
    return hit_valid, distance


# Sorter

def candidate_word(valid, fired, total, cls, mask, phi):
    return pack([(valid, 1), (fired, 4), (total, 10), (cls, 6), (mask, 24), (phi, 10)])


def shares_stub(mask_a, mask_b):
    for layer in range(LAYERS):
        a = (mask_a >> (2 * layer)) & 3
        b = (mask_b >> (2 * layer)) & 3
        if a & 1 and b & 1 and a == b:
            return True
    return False


def sort_and_bust(candidates):
    """candidates[k]: dict with valid, fired, sum, cls, mask, phi.

    Returns the three output words and the kept reference-hit indices.
    """
    ranked = [k for k in range(4) if candidates[k]["valid"]]
    ranked.sort(key=lambda k: (-candidates[k]["fired"], -candidates[k]["sum"], k,
                               candidates[k]["cls"]))
    kept = []
    for k in ranked:
        if all(not shares_stub(candidates[k]["mask"], candidates[other]["mask"])
               for other in kept):
            kept.append(k)
    kept = kept[:3]

    words = [0, 0, 0]
    for position, k in enumerate(kept):
        c = candidates[k]
        words[position] = pack([(c["cls"], 6), (c["fired"], 4), (c["phi"], 10), (1, 1)])
    return words, kept

# Link formats

import numpy as np

from support import bits, crc_bitwise, frame_message, kills

ORBIT = 3564

# Vectors below come from crc_bitwise, which is checked against the CRC-8/SMBUS catalogue value
CRC_VECTORS = [
    (0x0, 0x000000000000000000000000, 0x6C),
    (0xF, 0x000000000000000000000000, 0x35),
    (0x0, 0xFFFFFFFFFFFFFFFFFFFFFFFF, 0x1D),
    (0x5, 0x0123456789ABCDEF01234567, 0xC5),
    (0xA, 0x000000000000000000000001, 0xF8),
    (0x3, 0x800000000000000000000000, 0x9D),
    (0x0, 0x000000000000000000000001, 0x6B),
]

FRAME_VECTORS = [
    (0x000000000000000000000000, 0,
     [0x2000, 0x2000, 0x2000, 0x2000, 0x2000, 0x2000, 0x2000, 0x2D80]),
    (0x000000000000000000000000, 15,
     [0x2000, 0x2000, 0x2000, 0x2000, 0x2000, 0x2000, 0x2000, 0x26A0]),
    (0xFFFFFFFFFFFFFFFFFFFFFFFF, 0,
     [0x3FFF, 0x3FFF, 0x3FFF, 0x3FFF, 0x3FFF, 0x3FFF, 0x3FFF, 0x23BF]),
    (0x0123456789ABCDEF01234567, 5,
     [0x2567, 0x291A, 0x3BC0, 0x379B, 0x389A, 0x22B3, 0x248D, 0x38A0]),
    (0x000000000000000000002000, 2,
     [0x0000, 0x0001, 0x0000, 0x0000, 0x0000, 0x0000, 0x0000, 0x1DA0]),
    (0x800000000000000000001000, 3563,
     [0x3000, 0x2000, 0x2000, 0x2000, 0x2000, 0x2000, 0x2000, 0x2ED0]),
]


def lane_list(lanes):
    values = [int(v) for v in lanes]
    assert len(values) == 8
    return values


def test_crc_helper_matches_catalogue():
    check = [b for c in b"123456789" for b in bits(c, 8)]
    assert crc_bitwise(check, initial=0x00) == 0xF4
    assert crc_bitwise(check) == 0xFB
    for bx, data, crc in CRC_VECTORS:
        assert crc_bitwise(frame_message(bx, data)) == crc


@kills("crc_polynomial", "crc_initial", "crc_lsb_first", "crc_final_xor")
def test_crc_vectors(api):
    check = [b for c in b"123456789" for b in bits(c, 8)]
    assert int(api.crc8(check)) == 0xFB
    assert int(api.crc8([1] * 8)) == 0x00
    assert int(api.crc8([0] * 8)) == 0xF3
    for bx, data, crc in CRC_VECTORS:
        assert int(api.crc8(frame_message(bx, data))) == crc, (bx, hex(data))


@kills("crc_truncated")
def test_crc_catches_single_bit_flip(api):
    message = frame_message(0x5, 0x0123456789ABCDEF01234567)
    good = int(api.crc8(message))
    for position in range(len(message)):
        flipped = list(message)
        flipped[position] ^= 1
        assert int(api.crc8(flipped)) != good, position

    lanes = lane_list(api.encode_frame(0x0123456789ABCDEF01234567, 5))
    for lane in range(8):
        for bit in range(13):
            corrupt = list(lanes)
            corrupt[lane] ^= 1 << bit
            assert not api.decode_frame(corrupt, 5)[1], (lane, bit)


@kills("crc_no_bx", "decode_no_bx")
def test_crc_checks_bx(api):
    data = 0x0123456789ABCDEF01234567
    lanes = lane_list(api.encode_frame(data, 37))
    for bx in range(64):
        matches = bx % 16 == 37 % 16
        assert bool(api.decode_frame(lanes, bx)[1]) == matches, bx
    assert len({int(api.crc8(frame_message(bx, data))) for bx in range(16)}) == 16


@kills("sync_plain", "sync_inverted", "sync_marker_early")
def test_sync_bit_over_orbit(api):
    assert [int(api.sync_bit(bx)) for bx in (3562, 3563, 0, 1, 2, 3)] == [0, 1, 1, 1, 0, 1]
    for bx in range(1, ORBIT):
        assert int(api.sync_bit(bx)) == bx % 2, bx
    assert int(api.sync_bit(0)) == 1


@kills("sync_plain", "sync_marker_early")
def test_orbit_marker_falls_on_bx_0(api):
    stream = [(3000 + n) % ORBIT for n in range(2 * ORBIT + 700)]
    sync = [int(api.sync_bit(bx)) for bx in stream]
    markers = [stream[n] for n in range(2, len(stream))
               if sync[n] == sync[n - 1] and sync[n - 1] != sync[n - 2]]
    assert markers == [0, 0, 0]


@kills("stub_quality_shift")
def test_stub_packing(api):
    cases = [
        ((1, 0x1F, 0x3FF), 0xFFFF),
        ((1, 0, 0), 0x8000),
        ((0, 0x15, 0x2AA), 0x56AA),
        ((1, 3, 5), 0x8C05),
        ((0, 0, 0x001), 0x0001),
    ]
    for fields, value in cases:
        assert int(api.pack_stub(*fields)) == value, fields
        assert tuple(int(v) for v in api.unpack_stub(value)) == fields, hex(value)


@kills("candidate_pt_ip_swapped", "candidate_phi_shift")
def test_candidate_packing(api):
    cases = [
        ((1, 3, 0, 0, 0), 0x04C00000),
        ((33, 12, 0x3FF, 0xFF, 0xF), 0x873FFFFF),
        ((5, 7, 0x155, 0xA5, 0x3), 0x15D55A53),
        ((0, 0, 0, 0, 0), 0x00000000),
    ]
    for fields, value in cases:
        assert int(api.pack_candidate(*fields)) == value, fields
        assert tuple(int(v) for v in api.unpack_candidate(value)) == fields, hex(value)


@kills("crc_polynomial", "frame_lanes_reversed", "frame_sync_low", "frame_crc_low", "sync_plain")
def test_encode_frame_lane_mapping(api):
    for data, bx, lanes in FRAME_VECTORS:
        assert lane_list(api.encode_frame(data, bx)) == lanes, (hex(data), bx)


@kills("frame_lanes_reversed", "frame_sync_low", "frame_crc_low", "crc_initial")
def test_decode_frame_lane_mapping(api):
    for data, bx, lanes in FRAME_VECTORS:
        decoded, crc_ok = api.decode_frame(lanes, bx)
        assert int(decoded) == data and bool(crc_ok), (hex(data), bx)


@kills("crc_lsb_first", "frame_crc_low")
def test_frame_round_trip(api):
    rng = np.random.default_rng(5)
    for _ in range(200):
        data = int.from_bytes(rng.bytes(12), "big")
        bx = int(rng.integers(0, ORBIT))
        lanes = lane_list(api.encode_frame(data, bx))
        assert all(0 <= v < 1 << 14 for v in lanes)
        assert all(v >> 13 == int(api.sync_bit(bx)) for v in lanes)
        decoded, crc_ok = api.decode_frame(lanes, bx)
        assert (int(decoded), bool(crc_ok)) == (data, True)
        assert lanes[7] & 0x1FFF == crc_bitwise(frame_message(bx, data)) << 5 | data >> 91


@kills("idle_crc_parity", "idle_marker", "frame_sync_low")
def test_idle_frame(api):
    assert lane_list(api.idle_frame(1)) == [0x2000] * 7 + [0x2D80]
    assert lane_list(api.idle_frame(0)) == [0x0000] * 7 + [0x0D80]
    for parity in (0, 1):
        assert tuple(int(v) for v in api.decode_frame(api.idle_frame(parity), 0)) == (0, 1)

    # check that an idle stream never shows the orbit marker
    sync = [lane_list(api.idle_frame(n % 2))[0] >> 13 for n in range(8)]
    for n in range(2, len(sync)):
        assert not (sync[n] == sync[n - 1] and sync[n - 1] != sync[n - 2])

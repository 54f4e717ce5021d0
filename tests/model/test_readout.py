# Readout events and frames

import zlib

import numpy as np
import pytest

from otf import formats, readout

ORBIT = 3564

# Check value of CRC-32 over "123456789" and the residue over a frame with its FCS
CRC32_CHECK = 0xCBF43926
CRC32_RESIDUE = 0x2144DF1C


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def small_run(count=40, start_bx=3550, offset=600, seed=3):
    rng = np.random.default_rng(seed)
    stubs = rng.integers(0, 1 << 16, size=(count, 12, 2))
    words = rng.integers(0, 1 << 32, size=(count, 3))
    return readout.Run(stubs, words, start_bx, offset=offset, link_mask=0b0100)


def test_fcs_check_value():
    assert crc32_bitwise(b"123456789") == CRC32_CHECK
    assert readout.fcs(b"123456789") == bytes([0x26, 0x39, 0xF4, 0xCB])


def test_fcs_matches_bitwise_crc_and_residue():
    rng = np.random.default_rng(1)
    for length in (60, 61, 158, 1514):
        frame = rng.integers(0, 256, size=length, dtype=np.uint8).tobytes()
        value = crc32_bitwise(frame)
        assert readout.fcs(frame) == value.to_bytes(4, "little")
        assert zlib.crc32(frame + readout.fcs(frame)) == CRC32_RESIDUE


def test_ip_checksum_known_headers():
    # A textbook header, and the event header with the default addresses, both summed by hand
    textbook = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert readout.ip_checksum(textbook) == 0xB861
    frame = readout.udp_frame(bytes(116), 0)
    assert frame[14:34].hex() == "45000090000040004011b701c0a8010ac0a80101"
    assert readout.ip_checksum(frame[14:34]) == 0


def test_event_frame_layout():
    payload = bytes(range(116))
    frame = readout.udp_frame(payload, 0x1234)
    assert len(frame) == 14 + 20 + 8 + 116 + 4
    assert len(readout.PREAMBLE) + len(frame) + 12 == 182
    assert frame[0:6] == bytes.fromhex("ffffffffffff")
    assert frame[6:12] == bytes.fromhex("020000000001")
    assert frame[12:14] == bytes.fromhex("0800")
    assert frame[16:18] == (20 + 8 + 116).to_bytes(2, "big")
    assert frame[18:20] == bytes.fromhex("1234")
    assert frame[20:22] == bytes.fromhex("4000")
    assert frame[22] == 64 and frame[23] == 17
    assert frame[26:30] == bytes([192, 168, 1, 10]) and frame[30:34] == bytes([192, 168, 1, 1])
    assert frame[34:36] == (50000).to_bytes(2, "big") and frame[36:38] == (50001).to_bytes(2, "big")
    assert frame[38:40] == (8 + 116).to_bytes(2, "big") and frame[40:42] == bytes(2)
    assert frame[42:158] == payload
    assert frame[158:] == readout.fcs(frame[:158])


def test_gap_record_is_padded():
    payload = bytes(range(1, 17))
    frame = readout.udp_frame(payload, 7)
    assert len(frame) == 64
    assert frame[16:18] == (44).to_bytes(2, "big")
    assert frame[38:40] == (24).to_bytes(2, "big")
    assert frame[42:58] == payload and frame[58:60] == bytes(2)
    fields, faults = readout.parse_frame(frame)
    assert not faults and fields["payload"] == payload


def test_parse_frame_finds_each_fault():
    frame = readout.udp_frame(bytes(range(116)), 3)
    fields, faults = readout.parse_frame(frame)
    assert not faults and fields["identification"] == 3
    for position in (0, 6, 12, 14, 20, 22, 23, 24, 26, 30, 34, 36, 40, 100, 161):
        bad = bytearray(frame)
        bad[position] ^= 0x10
        if position < 158:
            bad[158:] = readout.fcs(bytes(bad[:158]))
        _, faults = readout.parse_frame(bytes(bad))
        assert faults or position == 100, position
    _, faults = readout.parse_frame(frame[:-1])
    assert faults


def test_event_payload_fields():
    run = small_run()
    crossing = run.offset + 5
    accept = crossing + readout.ACCEPT_DELAY
    [record] = readout.events(run, [accept], first_number=0x123456)
    payload = record.payload
    assert len(payload) == readout.EVENT_BYTES
    value = int.from_bytes(payload[0:8], "big")
    assert value >> 40 == 0x123456
    assert value >> 28 & 0xFFF == (3550 + 5) % ORBIT
    assert value >> 20 & 0xFF == 0
    assert value >> 16 & 0xF == 0b0100
    assert value >> 12 & 0xF == 4
    assert value & 0xFFF == 0
    stubs = run.stubs[5]
    assert payload[8:10] == int(stubs[0, 0]).to_bytes(2, "big")
    assert payload[10:12] == int(stubs[0, 1]).to_bytes(2, "big")
    assert payload[54:56] == int(stubs[11, 1]).to_bytes(2, "big")
    for position in range(3):
        assert payload[56 + 4 * position:60 + 4 * position] == int(run.words[5, position]).to_bytes(4, "big")
    for slot, offset in enumerate((-2, -1, 1, 2)):
        for position in range(3):
            start = 68 + 12 * slot + 4 * position
            assert payload[start:start + 4] == int(run.words[5 + offset, position]).to_bytes(4, "big")


def test_accepted_crossing_wraps_the_orbit():
    run = small_run(start_bx=3560)
    records = readout.events(run, [run.offset + 510])
    assert records[0].crossing == run.offset + 10
    assert records[0].payload[0:8] == readout.header(1, 6, 0, 0b0100, 4)
    outside = readout.events(run, [run.offset - 3 + readout.ACCEPT_DELAY])
    assert outside[0].payload[8:] == bytes(108)


def test_drop_is_flagged_in_the_next_event():
    run = small_run()
    accepts = [run.offset + readout.ACCEPT_DELAY + step for step in (3, 6, 9, 12, 15)]
    records = readout.events(run, accepts, dropped={1, 2}, first_number=1)
    assert [record.number for record in records] == [1, 4, 5]
    assert [record.flags for record in records] == [0, readout.FLAG_DROPPED, 0]
    assert all(len(record.payload) == readout.EVENT_BYTES for record in records)

    # A drop seen while earlier accepts still wait flags the first of them
    records = readout.events(run, accepts, dropped={4}, flagged={2})
    assert [record.number for record in records] == [1, 2, 3, 4]
    assert [record.flags for record in records] == [0, 0, readout.FLAG_DROPPED, 0]
    assert int.from_bytes(records[2].payload[0:8], "big") >> 20 & 0xFF == readout.FLAG_DROPPED


def test_loss_sends_gap_record_and_flags():
    run = small_run(count=60)
    base = run.offset + readout.ACCEPT_DELAY
    loss = readout.Loss(start=base + 10, last_good=run.offset + 8, first_good=run.offset + 30,
                        duration=0x12345678, link_mask=0b0010)
    accepts = [base + 3, base + 20, base + 29, base + 31, base + 40]
    records = readout.events(run, accepts, loss=loss)
    assert [record.kind for record in records] == ["event", "gap", "event", "event"]
    assert records[1].payload == bytes.fromhex("0de6" "12345678" "0010" "0002" "02") + bytes(5)
    assert records[2].crossing == run.offset + 31
    assert records[2].flags == readout.FLAG_GAP | readout.FLAG_EMPTY
    assert records[2].payload[68:80] == bytes(12)
    assert records[2].payload[80:92] != bytes(12)
    assert records[3].flags == 0


def test_decode_lanes_blanks_failed_links():
    rng = np.random.default_rng(5)
    stubs = rng.integers(0, 1 << 16, size=(20, 12, 2)).astype(np.uint16)
    bx = (3560 + np.arange(20)) % ORBIT
    lanes = formats.encode_crossings(stubs, bx).astype(np.int64)
    decoded, failed = readout.decode_lanes(lanes, bx)
    assert (decoded == stubs).all() and not failed.any()
    lanes[7, 8 * 2 + 3] ^= 1 << 4
    decoded, failed = readout.decode_lanes(lanes, bx)
    assert failed[7] == 0b0100 and not np.delete(failed, 7).any()
    assert not decoded[7, 6:9].any() and (decoded[7, :6] == stubs[7, :6]).all()


@pytest.mark.parametrize("identification", [0, 65535, 65536 + 9])
def test_identification_wraps(identification):
    frame = readout.udp_frame(bytes(116), identification)
    assert frame[18:20] == (identification & 0xFFFF).to_bytes(2, "big")
    assert readout.ip_checksum(frame[14:34]) == 0

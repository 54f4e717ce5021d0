# Link and candidate formats

import numpy as np

ORBIT = 3564
LAYERS = 12
STUBS = 2
LINKS = 4
LANES = 8
CRC_POLY = 0x07
CRC_INIT = 0xFF


def _bits_of(value, width):
    return [(value >> i) & 1 for i in range(width - 1, -1, -1)]


def crc8(bits):
    crc = CRC_INIT
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ (int(bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def frame_crc(data, bx):
    return crc8(_bits_of(bx & 0xF, 4) + _bits_of(data, 96))


def _byte_table():
    table = np.zeros(256, dtype=np.uint8)
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table[value] = crc
    return table


_CRC_TABLE = _byte_table()


def frame_crc_many(data_bytes, bx):
    # data_bytes is (N, 12) uint8, most significant byte first
    bx = np.asarray(bx, dtype=np.int64)
    crc = np.full(data_bytes.shape[0], CRC_INIT, dtype=np.int64)

    # Shift in the four BX bits one at a time
    for shift in (3, 2, 1, 0):
        feedback = ((crc >> 7) & 1) ^ ((bx >> shift) & 1)
        crc = ((crc << 1) & 0xFF) ^ (feedback * CRC_POLY)

    # Then the data bytes through the table
    table = _CRC_TABLE.astype(np.int64)
    for index in range(12):
        crc = table[crc ^ data_bytes[:, index].astype(np.int64)]
    return crc


def sync_bit(bx):
    return 1 if bx == 0 else bx % 2


def sync_bits(bx):
    bx = np.asarray(bx)
    return np.where(bx == 0, 1, bx % 2)


def _check(name, value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit {width} bits")


def pack_stub(valid, quality, phi):
    _check("valid", valid, 1)
    _check("quality", quality, 5)
    _check("phi", phi, 10)
    return (valid << 15) | (quality << 10) | phi


def unpack_stub(word):
    return (word >> 15) & 1, (word >> 10) & 0x1F, word & 0x3FF


def pack_candidate(cls, fired, phi, pt, ip):
    _check("class", cls, 6)
    _check("fired", fired, 4)
    _check("phi", phi, 10)
    _check("pt", pt, 8)
    _check("ip", ip, 4)

    # An empty position is an all-zero word whatever the other fields say
    if cls == 0:
        return 0
    return (cls << 26) | (fired << 22) | (phi << 12) | (pt << 4) | ip


def unpack_candidate(word):
    return ((word >> 26) & 0x3F, (word >> 22) & 0xF, (word >> 12) & 0x3FF,
            (word >> 4) & 0xFF, word & 0xF)


def _lanes_of(frame, sync):
    return [(sync << 13) | ((frame >> (13 * lane)) & 0x1FFF) for lane in range(LANES)]


def encode_frame(data, bx):
    _check("data", data, 96)
    frame = (frame_crc(data, bx) << 96) | data
    return _lanes_of(frame, sync_bit(bx % ORBIT))


def decode_frame(lanes, bx):
    frame = 0
    for lane, word in enumerate(lanes):
        frame |= (int(word) & 0x1FFF) << (13 * lane)
    data = frame & ((1 << 96) - 1)
    return data, (frame >> 96) == frame_crc(data, bx)


def idle_frame(parity):
    return _lanes_of(frame_crc(0, 0) << 96, parity & 1)


def link_data(stubs, link):
    # stubs is (12, 2); layer 3*link + i gives link stubs 2i and 2i + 1
    data = 0
    for index in range(6):
        layer, stub = 3 * link + index // 2, index % 2
        data |= int(stubs[layer][stub]) << (16 * index)
    return data


def link_stubs(data, link, stubs):
    for index in range(6):
        layer, stub = 3 * link + index // 2, index % 2
        stubs[layer][stub] = (data >> (16 * index)) & 0xFFFF


def encode_crossings(stubs, bx):
    # stubs is (N, 12, 2), bx is (N,); returns (N, 32) lane words, link 0 lane 0 first
    stubs = np.asarray(stubs, dtype=np.uint16)
    count = stubs.shape[0]
    bx = np.asarray(bx, dtype=np.int64)
    sync = sync_bits(bx).astype(np.uint16) << 13
    lanes = np.zeros((count, LINKS * LANES), dtype=np.uint16)

    for link in range(LINKS):
        # Order link stubs 5..0 so that the bytes run most significant first
        words = stubs[:, 3 * link:3 * link + 3, :].reshape(count, 6)[:, ::-1]
        data_bytes = np.empty((count, 12), dtype=np.uint8)
        data_bytes[:, 0::2] = (words >> 8).astype(np.uint8)
        data_bytes[:, 1::2] = (words & 0xFF).astype(np.uint8)
        crc = frame_crc_many(data_bytes, bx)

        # Spread the 104 frame bits over the lanes, 13 each
        frame_bits = np.unpackbits(data_bytes, axis=1)[:, ::-1]
        crc_bits = ((crc[:, None] >> np.arange(8)) & 1).astype(np.uint8)
        frame_bits = np.concatenate([frame_bits, crc_bits], axis=1)
        weights = (1 << np.arange(13)).astype(np.uint16)
        for lane in range(LANES):
            chunk = frame_bits[:, 13 * lane:13 * lane + 13].astype(np.uint16)
            lanes[:, 8 * link + lane] = (chunk * weights).sum(axis=1).astype(np.uint16) | sync
    return lanes

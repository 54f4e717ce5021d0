# Readout events and UDP frames

import dataclasses
import zlib

import numpy as np

from . import formats, stimulus
from .formats import LANES, LAYERS, LINKS, ORBIT, STUBS

ACCEPT_DELAY = 500
WINDOW = (-2, -1, 1, 2)
EVENT_BYTES = 116
GAP_BYTES = 16
EVENT_NUMBER_BITS = 24

FLAG_GAP = 0x01
FLAG_DROPPED = 0x02
FLAG_EMPTY = 0x04

PREAMBLE = bytes([0x55] * 7 + [0xD5])
ETHERTYPE_IPV4 = 0x0800
IP_HEADER_BYTES = 20
UDP_HEADER_BYTES = 8
MIN_ETHERNET_PAYLOAD = 46
TTL = 64
PROTOCOL_UDP = 17
FLAGS_DONT_FRAGMENT = 0x4000


@dataclasses.dataclass
class Addresses:
    source_mac: bytes = bytes.fromhex("020000000001")
    destination_mac: bytes = bytes.fromhex("ffffffffffff")
    source_ip: bytes = bytes([192, 168, 1, 10])
    destination_ip: bytes = bytes([192, 168, 1, 1])
    source_port: int = 50000
    destination_port: int = 50001


@dataclasses.dataclass
class Loss:
    """A clock loss as the readout sees it, in crossing indices of the run."""
    start: int
    last_good: int
    first_good: int
    duration: int
    link_mask: int


@dataclasses.dataclass
class Record:
    kind: str
    payload: bytes
    number: int = -1
    accept: int = -1
    crossing: int = -1
    flags: int = 0


class Run:
    """Stubs and candidates of every crossing of a run, by crossing index, and the masked links."""

    def __init__(self, stubs, words, start_bx, offset=0, link_mask=0):
        self.stubs = np.asarray(stubs, dtype=np.int64)
        self.words = np.asarray(words, dtype=np.int64)
        self.start_bx = start_bx
        self.offset = offset
        self.link_mask = link_mask

    def _row(self, index):
        row = index - self.offset
        return row if 0 <= row < self.words.shape[0] else None

    def stubs_of(self, index):
        row = self._row(index)
        return np.zeros((LAYERS, STUBS), dtype=np.int64) if row is None else self.stubs[row]

    def words_of(self, index):
        row = self._row(index)
        return np.zeros(3, dtype=np.int64) if row is None else self.words[row]

    def bx_of(self, index):
        return (self.start_bx + index - self.offset) % ORBIT


def decode_lanes(lanes, bx):
    # Return the stubs as the engine takes them and the mask of links whose CRC fails
    lanes = np.asarray(lanes, dtype=np.int64)
    count = lanes.shape[0]
    stubs = np.zeros((count, LAYERS, STUBS), dtype=np.int64)
    failed = np.zeros(count, dtype=np.int64)
    for link in range(LINKS):
        bits = np.zeros((count, 13 * LANES), dtype=np.int64)
        for lane in range(LANES):
            word = lanes[:, LANES * link + lane]
            for bit in range(13):
                bits[:, 13 * lane + bit] = (word >> bit) & 1

        # Gather six stub words, then the data bytes most significant first
        weights = 1 << np.arange(16)
        words = np.stack([(bits[:, 16 * s:16 * s + 16] * weights).sum(axis=1) for s in range(6)], axis=1)
        data_bytes = np.empty((count, 12), dtype=np.uint8)
        data_bytes[:, 0::2] = (words[:, ::-1] >> 8).astype(np.uint8)
        data_bytes[:, 1::2] = (words[:, ::-1] & 0xFF).astype(np.uint8)
        crc = (bits[:, 96:104] * (1 << np.arange(8))).sum(axis=1)
        good = crc == formats.frame_crc_many(data_bytes, bx)

        # Blank a failing link, as the link check does
        failed |= np.where(good, 0, 1 << link)
        words = np.where(good[:, None], words, 0)
        stubs[:, 3 * link:3 * link + 3, :] = words.reshape(count, 3, 2)
    return stubs, failed


def run_from_case(folder, lead_orbits=0):
    # The crossings of a case as the testbench drives them, with empty orbits ahead
    case = stimulus.read_case(folder)
    stubs, _ = decode_lanes(case["lanes"], case["bx"])
    return Run(stubs, case["expected"][:, :3], int(case["keys"]["start_bx"]), offset=lead_orbits * ORBIT)


def header(number, bx, flags, link_mask, window):
    value = ((number & 0xFFFFFF) << 40 | (bx & 0xFFF) << 28 | (flags & 0xFF) << 20
             | (link_mask & 0xF) << 16 | (window & 0xF) << 12)
    return value.to_bytes(8, "big")


def event_payload(run, number, crossing, flags):
    payload = bytearray(header(number, run.bx_of(crossing), flags, run.link_mask, len(WINDOW)))
    for layer in range(LAYERS):
        for stub in range(STUBS):
            payload += int(run.stubs_of(crossing)[layer, stub]).to_bytes(2, "big")
    for word in run.words_of(crossing):
        payload += int(word).to_bytes(4, "big")
    return payload


def gap_payload(last_good_bx, duration, first_good_bx, not_served, link_mask):
    payload = bytearray()
    payload += (last_good_bx & 0xFFF).to_bytes(2, "big")
    payload += (duration & 0xFFFFFFFF).to_bytes(4, "big")
    payload += (first_good_bx & 0xFFF).to_bytes(2, "big")
    payload += (not_served & 0xFFFF).to_bytes(2, "big")
    payload += bytes([link_mask & 0xF])
    payload += bytes(GAP_BYTES - len(payload))
    return bytes(payload)


def events(run, accepts, dropped=(), loss=None, first_number=1, flagged=None):
    """Records that the readout sends for the accepts, in order.

    accepts lists the crossing index of every accept, and dropped holds
    positions in that list. The event number is the accept count once it has
    counted the accept, so the first accept after configuration gets 1. Flag [1]
    goes to the next event after a drop, or, when flagged is given, to exactly
    the events at those positions.
    """
    dropped = set(dropped)
    records = []
    pending = 0
    not_served = 0
    gap_sent = loss is None
    for position, accept in enumerate(accepts):
        number = (first_number + position) % (1 << EVENT_NUMBER_BITS)
        crossing = accept - ACCEPT_DELAY
        after_loss = loss is not None and accept >= loss.start

        # Count accepts of crossings before the first good one
        if after_loss and crossing < loss.first_good:
            not_served += 1
            continue

        # Send the gap record ahead of the first event after the loss
        if after_loss and not gap_sent:
            records.append(Record("gap", gap_payload(run.bx_of(loss.last_good), loss.duration,
                                                     run.bx_of(loss.first_good), not_served,
                                                     loss.link_mask)))
            gap_sent = True
            pending |= FLAG_GAP

        if position in dropped:
            pending |= FLAG_DROPPED
            continue

        # Flag empty window crossings before the first good crossing
        flags = pending
        pending = 0
        if flagged is not None:
            flags = flags & ~FLAG_DROPPED | (FLAG_DROPPED if position in flagged else 0)
        early = [after_loss and crossing + offset < loss.first_good for offset in WINDOW]
        if any(early):
            flags |= FLAG_EMPTY
        payload = event_payload(run, number, crossing, flags)
        for offset, empty in zip(WINDOW, early):
            words = np.zeros(3, dtype=np.int64) if empty else run.words_of(crossing + offset)
            for word in words:
                payload += int(word).to_bytes(4, "big")
        records.append(Record("event", bytes(payload), number, accept, crossing, flags))

    if not gap_sent:
        records.append(Record("gap", gap_payload(run.bx_of(loss.last_good), loss.duration,
                                                 run.bx_of(loss.first_good), not_served,
                                                 loss.link_mask)))
    return records


def ip_checksum(header_bytes):
    total = 0
    for position in range(0, len(header_bytes), 2):
        total += int.from_bytes(header_bytes[position:position + 2], "big")
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def fcs(frame):
    # CRC-32 of the frame, sent least significant byte first
    return (zlib.crc32(frame) & 0xFFFFFFFF).to_bytes(4, "little")


def udp_frame(payload, identification, addresses=None):
    """Frame bytes from the destination address to the FCS, padding included."""
    addresses = addresses or Addresses()
    udp_length = UDP_HEADER_BYTES + len(payload)
    ip = bytearray()
    ip += bytes([0x45, 0x00])
    ip += (IP_HEADER_BYTES + udp_length).to_bytes(2, "big")
    ip += (identification & 0xFFFF).to_bytes(2, "big")
    ip += FLAGS_DONT_FRAGMENT.to_bytes(2, "big")
    ip += bytes([TTL, PROTOCOL_UDP, 0, 0])
    ip += addresses.source_ip + addresses.destination_ip
    ip[10:12] = ip_checksum(ip).to_bytes(2, "big")

    udp = bytearray()
    udp += addresses.source_port.to_bytes(2, "big")
    udp += addresses.destination_port.to_bytes(2, "big")
    udp += udp_length.to_bytes(2, "big")
    udp += bytes(2)

    # Pad to the Ethernet minimum, outside the IPv4 and UDP lengths
    body = bytes(ip) + bytes(udp) + bytes(payload)
    body += bytes(max(0, MIN_ETHERNET_PAYLOAD - len(body)))
    frame = addresses.destination_mac + addresses.source_mac + ETHERTYPE_IPV4.to_bytes(2, "big") + body
    return frame + fcs(frame)


def frames(records, first_identification=0, addresses=None):
    return [udp_frame(record.payload, first_identification + position, addresses)
            for position, record in enumerate(records)]


def parse_frame(frame, addresses=None):
    """Fields of a received frame, with every header check as a list of faults."""
    addresses = addresses or Addresses()
    faults = []
    if len(frame) < 64:
        return None, [f"frame of {len(frame)} bytes is shorter than 64"]
    if fcs(frame[:-4]) != frame[-4:]:
        faults.append(f"FCS {frame[-4:].hex()} should be {fcs(frame[:-4]).hex()}")
    if frame[0:6] != addresses.destination_mac:
        faults.append(f"destination MAC {frame[0:6].hex()}")
    if frame[6:12] != addresses.source_mac:
        faults.append(f"source MAC {frame[6:12].hex()}")
    if int.from_bytes(frame[12:14], "big") != ETHERTYPE_IPV4:
        faults.append(f"EtherType {frame[12:14].hex()}")
    ip = frame[14:34]
    total = int.from_bytes(ip[2:4], "big")
    if ip[0] != 0x45 or ip[1] != 0:
        faults.append(f"IPv4 version, IHL or DSCP {ip[0:2].hex()}")
    if int.from_bytes(ip[6:8], "big") != FLAGS_DONT_FRAGMENT:
        faults.append(f"IPv4 flags and fragment {ip[6:8].hex()}")
    if ip[8] != TTL or ip[9] != PROTOCOL_UDP:
        faults.append(f"TTL {ip[8]} or protocol {ip[9]}")
    if ip_checksum(ip) != 0:
        faults.append(f"IPv4 header checksum {ip[10:12].hex()} is wrong")
    if ip[12:16] != addresses.source_ip or ip[16:20] != addresses.destination_ip:
        faults.append(f"IPv4 addresses {ip[12:20].hex()}")
    udp = frame[34:42]
    udp_length = int.from_bytes(udp[4:6], "big")
    if int.from_bytes(udp[0:2], "big") != addresses.source_port:
        faults.append(f"UDP source port {int.from_bytes(udp[0:2], 'big')}")
    if int.from_bytes(udp[2:4], "big") != addresses.destination_port:
        faults.append(f"UDP destination port {int.from_bytes(udp[2:4], 'big')}")
    if udp[6:8] != bytes(2):
        faults.append(f"UDP checksum {udp[6:8].hex()} is not zero")
    if total != IP_HEADER_BYTES + udp_length:
        faults.append(f"IPv4 length {total} and UDP length {udp_length} disagree")
    payload = frame[42:42 + udp_length - UDP_HEADER_BYTES]
    padded = max(MIN_ETHERNET_PAYLOAD, IP_HEADER_BYTES + udp_length)
    if len(frame) != 14 + padded + 4:
        faults.append(f"frame of {len(frame)} bytes for a UDP length of {udp_length}")
    elif any(frame[14 + IP_HEADER_BYTES + udp_length:-4]):
        faults.append("padding is not zero")
    fields = {"identification": int.from_bytes(ip[4:6], "big"), "payload": bytes(payload)}
    if len(payload) >= 8:
        value = int.from_bytes(payload[0:8], "big")
        fields.update(number=value >> 40, bx=value >> 28 & 0xFFF, flags=value >> 20 & 0xFF)
    return fields, faults

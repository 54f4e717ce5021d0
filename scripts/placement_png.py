#!/usr/bin/env python3
# Placement picture from a routed nextpnr netlist

import json
import re
import struct
import sys
import zlib

SCALE = 4

GROUPS = [
    (re.compile(r"triplet\W*(\d+)"), None),
    (re.compile(r"prep"), (240, 200, 40)),
    (re.compile(r"sorter|ghost|rank"), (0, 0, 0)),
    (re.compile(r"^link\[\d\]\.rx"), (255, 255, 255)),
    (re.compile(r"\.link\[\d\]\.check"), (0, 140, 200)),
    (re.compile(r"^out_link"), (255, 120, 200)),
    (re.compile(r"bridge|bus_cdc|usb"), (160, 255, 160)),
    (re.compile(r"engine_shell"), (255, 160, 60)),
    (re.compile(r"clocks|pll|reset"), (200, 200, 200)),
]

TRIPLET_COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
                   (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
                   (0, 128, 128)]


def colour(name):
    for pattern, fixed in GROUPS:
        match = pattern.search(name)
        if match:
            if fixed is None:
                return TRIPLET_COLOURS[int(match.group(1)) % len(TRIPLET_COLOURS)]
            return fixed
    return (110, 110, 110)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    routed, output = sys.argv[1], sys.argv[2]
    print(f"placement: reading {routed}", flush=True)
    with open(routed) as handle:
        modules = json.load(handle)["modules"]
    cells = next(iter(modules.values()))["cells"]

    # Collect placed cells
    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), cell["type"], name))
    if not placed:
        sys.exit("placement: no placed cells found")
    width = (max(p[0] for p in placed) + 2) * SCALE
    height = (max(p[1] for p in placed) + 2) * SCALE
    pixels = bytearray(width * height * 3)

    # Draw logic first, then RAMs and multipliers on top
    order = sorted(placed, key=lambda p: p[2] in ("DP16KD", "MULT18X18D"))
    for x, y, kind, name in order:
        size = SCALE * 2 if kind in ("DP16KD", "MULT18X18D") else SCALE - 1
        rgb = colour(name)
        for dy in range(size):
            for dx in range(size):
                px, py = x * SCALE + dx, y * SCALE + dy
                if px < width and py < height:
                    offset = (py * width + px) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    write_png(output, pixels, width, height)
    print(f"placement: {len(placed)} cells drawn into {output} ({width}x{height})", flush=True)


if __name__ == "__main__":
    main()

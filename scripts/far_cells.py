#!/usr/bin/env python3
# Far cells in a routed netlist

# Lists the lone flip-flops and LUTs whose nearest connected cell is more than
# --far tiles away, by the rules of flow/pull_far_cells.py: the clock, reset
# and enable nets and nets of more than 16 readers do not count, and a
# flip-flop paired with the LUT on its DI, a carry or RAM cell and a fixed
# cell are not listed. With --fail it fails when any is left.

import argparse
import json
import re
import sys

FANOUT = 16
CONTROLS = {"CLK", "LSR", "CE", "WCK", "WRE"}
PLACE = re.compile(r"X(\d+)/Y(\d+)/")


def fail(message):
    print(f"far-cells: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--far", type=int, default=12)
    parser.add_argument("--fail", action="store_true", help="fail when a far cell is left")
    parser.add_argument("--list", type=int, default=10, help="far cells to print")
    args = parser.parse_args()

    print(f"far-cells: reading {args.netlist}", flush=True)
    try:
        with open(args.netlist) as handle:
            module = next(iter(json.load(handle)["modules"].values()))
        cells = module["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        fail(f"cannot read {args.netlist}: {error}")

    # place every cell and index the nets
    places, drivers, readers = {}, {}, {}
    for name, cell in cells.items():
        match = PLACE.match(cell["attributes"].get("NEXTPNR_BEL", ""))
        if match:
            places[name] = (int(match[1]), int(match[2]))
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][port] == "output":
                    drivers[bit] = name
                else:
                    readers.setdefault(bit, []).append((port, name))
    if not places:
        fail("no placed cell in the netlist")

    # the LUTs and flip-flops that the packer pairs
    paired = set()
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and str(cell["parameters"].get("SD", "")).strip() == "1":
            paired.add(name)
            for bit in cell["connections"].get("DI", []):
                if bit in drivers:
                    paired.add(drivers[bit])

    far = []
    for name, cell in cells.items():
        mode = str(cell["parameters"].get("MODE", "")).strip()
        lone = cell["type"] == "TRELLIS_FF" or (cell["type"] == "TRELLIS_COMB" and mode in ("", "LOGIC"))
        if not lone or name in paired or name not in places or "BEL" in cell["attributes"]:
            continue
        points = []
        for port, bits in cell["connections"].items():
            for bit in bits:
                if port in CONTROLS or not isinstance(bit, int) or len(readers.get(bit, [])) > FANOUT:
                    continue
                others = [drivers[bit]] if bit in drivers else []
                others += [reader for reader_port, reader in readers.get(bit, []) if reader_port not in CONTROLS]
                points += [places[other] for other in others if other != name and other in places]
        if not points:
            continue
        x, y = places[name]
        nearest = min(abs(px - x) + abs(py - y) for px, py in points)
        if nearest > args.far:
            far.append((nearest, name, places[name]))
    far.sort(key=lambda entry: (-entry[0], entry[1]))

    for nearest, name, (x, y) in far[:args.list]:
        print(f"far-cells: {name} at X{x}/Y{y}, {nearest} tiles from its nearest connected cell", flush=True)
    print(f"far-cells: {len(far)} lone cells more than {args.far} tiles from their nearest connected cell"
          + (f", the furthest {far[0][0]}" if far else ""), flush=True)
    if args.fail and far:
        fail(f"{len(far)} far cells left")


if __name__ == "__main__":
    main()

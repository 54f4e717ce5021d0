#!/usr/bin/env python3
# Flip-flop and LUT pairs

# nextpnr's ECP5 packer puts a flip-flop in the slice of the LUT that drives
# its DI. Where one LUT output feeds the DI of several flip-flops, the first
# one that the packer visits gets the pair and the others are fed on M. That
# order follows nextpnr's cell table, which every cell of the netlist shuffles,
# so the same shell packed in another image pairs other flip-flops and leaves
# them off their locked BELs. This script makes the choice in the netlist
# instead: the flip-flop whose name sorts first keeps DI and the others move
# to M, which the packer leaves alone. A flip-flop never pairs with a LUT
# across the engine boundary, so that no pair holds cells of both halves.
# A flip-flop with constant data is fed on M too, because the packer would
# otherwise pair one of them, picked by that same order, with its own
# constant driver, which no lock can name.

import argparse
import sys

from netlist_rewrite import read_top, write_back

ENGINE = "engine_shell.engine."

# Outputs that the packer turns into a LUT output F
LUT_OUTPUTS = {("LUT4", "Z"), ("CCU2C", "S0"), ("CCU2C", "S1"), ("TRELLIS_DPR16X4", "DO")}


def fail(message):
    print(f"pair-flops: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="otf_top")
    parser.add_argument("--check", action="store_true", help="only count, and fail if any choice is left to nextpnr")
    args = parser.parse_args()

    print(f"pair-flops: reading {args.netlist}", flush=True)
    design, module = read_top(args.netlist, args.top, fail)
    cells = module["cells"]

    # Find the LUT output on each bit
    lut_of = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if (cell["type"], port) in LUT_OUTPUTS:
                for bit in bits:
                    if isinstance(bit, int):
                        lut_of[bit] = name

    # Group the flip-flops by the LUT output on their DI
    flops, readers, constant = 0, {}, []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        bits = cell["connections"].get("DI")
        if bits and isinstance(bits[0], int) and bits[0] in lut_of:
            readers.setdefault(bits[0], []).append(name)
        elif bits and bits[0] in ("0", "1"):
            constant.append(name)
    if flops == 0:
        fail("no TRELLIS_FF in the netlist")

    # Keep DI on the first flip-flop of the LUT's own half, by name
    moved, shared, crossing = [], 0, 0
    for bit, names in sorted(readers.items()):
        engine_lut = lut_of[bit].startswith(ENGINE)
        own = sorted(name for name in names if name.startswith(ENGINE) == engine_lut)
        other = [name for name in names if name.startswith(ENGINE) != engine_lut]
        shared += len(own) > 1
        crossing += len(other) > 0
        moved += own[1:] + other
    moved += sorted(constant)

    if args.check:
        print(f"pair-flops: {flops} flip-flops, {len(readers)} LUT outputs on DI, {shared} of them on more than one "
              f"DI, {crossing} across the engine boundary, {len(constant)} flip-flops with constant DI", flush=True)
        for name in moved[:5]:
            print(f"pair-flops: {name} shares its LUT on DI, takes it across the boundary or has constant DI",
                  flush=True)
        if moved:
            fail(f"{len(moved)} flip-flops leave their pairing to the packer's cell order")
        return

    # Feed the others on M
    for name in moved:
        cell = cells[name]
        cell["connections"]["M"] = cell["connections"].pop("DI")
        cell.setdefault("port_directions", {}).pop("DI", None)
        cell["port_directions"]["M"] = "input"

    write_back(args.netlist, design)
    print(f"pair-flops: {len(moved)} flip-flops moved to M, from {shared} shared LUT outputs, {crossing} across "
          f"the engine boundary and {len(constant)} with constant data", flush=True)


if __name__ == "__main__":
    main()

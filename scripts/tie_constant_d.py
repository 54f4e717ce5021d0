#!/usr/bin/env python3
# Constant flip-flop data inputs

# A flip-flop that sets on its clock enable and clears on a synchronous reset
# comes out of synthesis with its data input tied to 1. nextpnr then treats
# it as a load of the device-wide constant net, and its static placer pulls
# such a flip-flop towards that net's centre, across the die from its own
# logic (table_pending of a triplet landed 91 tiles from its loads). Where
# the clock enable is a plain, active-high signal the data input only matters
# while that enable is high, so this script feeds it from the enable instead.

import argparse
import sys

from netlist_rewrite import read_top, write_back


def fail(message):
    print(f"tie-constant-d: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="otf_top")
    parser.add_argument("--check", action="store_true", help="only count, and fail if any is left")
    args = parser.parse_args()

    print(f"tie-constant-d: reading {args.netlist}", flush=True)
    design, module = read_top(args.netlist, args.top, fail)
    cells = module["cells"]

    # Find the flip-flops whose data input is the constant 1
    flops = 0
    tied, left = [], []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        data = cell["connections"].get("DI")
        if data != ["1"]:
            continue
        enable = cell["connections"].get("CE")
        if enable and isinstance(enable[0], int) and cell["parameters"].get("CEMUX", "").strip() == "CE":
            tied.append(name)
            if not args.check:
                cell["connections"]["DI"] = [enable[0]]
        else:
            left.append(name)

    if flops == 0:
        fail("no TRELLIS_FF in the netlist")
    for name in left:
        print(f"tie-constant-d: {name} has data 1 and no plain clock enable, left as it is", flush=True)

    if args.check:
        print(f"tie-constant-d: {len(tied)} of {flops} flip-flops have data 1 and a plain clock enable", flush=True)
        if tied:
            fail(f"{len(tied)} flip-flops still take their data from the constant net")
        return

    # Write the netlist back in place
    write_back(args.netlist, design)
    print(f"tie-constant-d: {len(tied)} of {flops} flip-flops take their data from their clock enable", flush=True)


if __name__ == "__main__":
    main()

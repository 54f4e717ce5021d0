#!/usr/bin/env python3
# LUTs in the fan-in cones of chosen registers of a Yosys netlist
#
# Counts the LUT4 and CCU2C cells that reach the data, reset or enable inputs
# of the flip-flops whose output net name matches a pattern, back to the
# flip-flops, RAMs and ports that feed them. A cell shared by several of the
# chosen flip-flops is counted once.
#
#   scripts/cone_luts.py build/synth/displaced10/engine/engine.json \
#       'g_triplet\[3\]\.u_triplet\.g_layer\[5\]\.g_lane\[1\]\.'

import argparse
import collections
import json
import re
import sys

COMBINATIONAL = {"LUT4": ["A", "B", "C", "D"], "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]}
FLOP_INPUTS = ["DI", "M", "LSR", "CE"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("pattern", help="regular expression on the flip-flops' output net names")
    parser.add_argument("--list", action="store_true", help="list every LUT4 with its INIT and inputs")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"cone-luts: FAIL {len(tops)} top modules in {args.netlist}")
    module = tops[0]
    cells = module["cells"]
    pattern = re.compile(args.pattern)

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((net.get("hide_name", 0), len(name), name, index))

    def net_name(bit):
        if bit not in names:
            return str(bit)
        _, _, name, index = min(names[bit])
        return f"{name}[{index}]"

    flops = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
             and any(not hidden and pattern.search(name) for hidden, _, name, _ in names.get(cell["connections"]["Q"][0], []))]
    if not flops:
        sys.exit(f"cone-luts: FAIL no flip-flop output matches {args.pattern}")

    found = {"LUT4": set(), "CCU2C": set()}
    stack = [cells[flop]["connections"][port][0] for flop in flops for port in FLOP_INPUTS
             if port in cells[flop]["connections"]]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit not in driver:
            continue
        name = driver[bit]
        kind = cells[name]["type"]
        if kind in COMBINATIONAL and name not in found[kind]:
            found[kind].add(name)
            stack.extend(cells[name]["connections"][port][0] for port in COMBINATIONAL[kind])

    print(f"cone-luts: {len(flops)} flip-flops, {len(found['LUT4'])} LUT4, {len(found['CCU2C'])} CCU2C")
    if args.list:
        for name in sorted(found["LUT4"], key=lambda cell: net_name(cells[cell]["connections"]["Z"][0])):
            cell = cells[name]
            inputs = " ".join(f"{port}={net_name(cell['connections'][port][0])}" for port in "ABCD")
            print(f"  {net_name(cell['connections']['Z'][0])} INIT {int(str(cell['parameters']['INIT']), 2):04X} {inputs}")


if __name__ == "__main__":
    main()

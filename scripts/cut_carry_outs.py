#!/usr/bin/env python3
# Unread carry outputs

# nextpnr 0.11.1 ends every carry chain whose last COUT is connected with a
# feed-out CCU2C, two TRELLIS_COMB that carry the chain's carry into the
# fabric, whether or not anything reads it. Synthesis leaves the last COUT of
# most chains on a net without readers (1,268 of the 1,388 feed-outs of a
# displaced image went nowhere), so this script disconnects every COUT that
# no cell and no output port reads. The chains compute the same sums.

import argparse
import collections
import sys

from netlist_rewrite import read_top, write_back


def fail(message):
    print(f"cut-carry-outs: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="otf_top")
    parser.add_argument("--check", action="store_true", help="only count, and fail if an unread carry output is left")
    args = parser.parse_args()

    print(f"cut-carry-outs: reading {args.netlist}", flush=True)
    design, module = read_top(args.netlist, args.top, fail)
    cells = module["cells"]

    # count the readers and drivers of every bit
    readers = collections.Counter()
    drivers = collections.Counter()
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            side = drivers if cell["port_directions"].get(port) == "output" else readers
            side.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "output":
            drivers.update(bit for bit in port["bits"] if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            readers.update(bit for bit in port["bits"] if isinstance(bit, int))

    carries = [name for name, cell in cells.items() if cell["type"] == "CCU2C"]
    if not carries:
        fail("no CCU2C in the netlist")
    unread = sorted(name for name in carries
                    if isinstance(cells[name]["connections"].get("COUT", ["x"])[0], int)
                    and readers[cells[name]["connections"]["COUT"][0]] == 0)
    open_outputs = sum(1 for name in carries if cells[name]["connections"].get("COUT", ["x"]) == ["x"])
    # a carry input whose net lost its driver means a carry output was cut that something read
    undriven = sorted(name for name in carries
                      if isinstance(cells[name]["connections"].get("CIN", ["x"])[0], int)
                      and drivers[cells[name]["connections"]["CIN"][0]] == 0)

    if args.check:
        print(f"cut-carry-outs: {len(carries)} CCU2C, {open_outputs} with an open carry output, "
              f"{len(unread)} with an unread one, {len(undriven)} with an undriven carry input", flush=True)
        for name in unread[:5]:
            print(f"cut-carry-outs: {name} drives COUT onto a net that nothing reads", flush=True)
        for name in undriven[:5]:
            print(f"cut-carry-outs: {name} reads CIN from a net that nothing drives", flush=True)
        if unread:
            fail(f"{len(unread)} carry outputs are connected but unread")
        if undriven:
            fail(f"{len(undriven)} carry inputs are undriven")
        return

    for name in unread:
        cells[name]["connections"]["COUT"] = ["x"]

    write_back(args.netlist, design)
    print(f"cut-carry-outs: {len(unread)} unread carry outputs of {len(carries)} CCU2C disconnected", flush=True)


if __name__ == "__main__":
    main()

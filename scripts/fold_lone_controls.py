#!/usr/bin/env python3
# Flip-flops with a control set of their own

# The two flip-flops of an ECP5 slice share their clock, local set/reset
# (LSR) and clock enable (CE). A flip-flop whose synchronous reset or enable
# net drives no other flip-flop therefore needs a slice whose flip-flops are
# both free. In the full triplet bands the placer's legaliser finds none near
# its logic and moves it across the die: a triplet's table_pending went from
# X21/Y35 to X92/Y7, 4.5 ns of routing each way, and the eye scan's
# lock_pulse and best_valid went the same way. This script folds the reset
# and the enable of each such flip-flop into a LUT in front of its data
# input, so that it joins the plain flip-flops of its clock:
#
#   DI' = LSR active ? set/reset value : (CE active ? DI : Q)
#
# The groups are formed within each half of the netlist (the engine under
# engine_shell.engine. and the shell), so that the shell's choices do not
# depend on the image. Asynchronous resets are left as they are. The power-up
# value (REGSET) is kept.

import argparse
import collections
import sys

from netlist_rewrite import read_top, write_back

ENGINE = "engine_shell.engine."


def fail(message):
    print(f"fold-lone-controls: FAIL {message}", flush=True)
    sys.exit(1)


def param(cell, name, default):
    return str(cell["parameters"].get(name, default)).strip()


def control_key(name, cell):
    connections = cell["connections"]
    return (name.startswith(ENGINE), str(connections.get("CLK")), str(connections.get("LSR", ["0"])),
            str(connections.get("CE", ["1"])), param(cell, "CLKMUX", "CLK"), param(cell, "LSRMUX", "LSR"),
            param(cell, "CEMUX", "CE"), param(cell, "SRMODE", "LSR_OVER_CE"), param(cell, "GSR", "ENABLED"))


def plain(cell):
    """No synchronous reset and no enable"""
    connections = cell["connections"]
    no_reset = connections.get("LSR", ["0"]) == ["0"] and param(cell, "LSRMUX", "LSR") == "LSR"
    no_enable = param(cell, "CEMUX", "CE") == "1" or (connections.get("CE", ["1"]) == ["1"]
                                                      and param(cell, "CEMUX", "CE") == "CE")
    return no_reset and no_enable


def foldable(cell):
    return param(cell, "SRMODE", "LSR_OVER_CE") == "LSR_OVER_CE" and param(cell, "LSRMODE", "LSR") == "LSR" \
        and param(cell, "CLKMUX", "CLK") in ("CLK", "INV") and "DI" in cell["connections"] and not plain(cell)


def lut_init(cell):
    """Truth table of DI' over A = DI, B = Q, C = CE, D = LSR, as the INIT string, bit 15 first"""
    lsr_inverted = param(cell, "LSRMUX", "LSR") == "INV"
    cemux = param(cell, "CEMUX", "CE")
    value = 1 if param(cell, "REGSET", "RESET") == "SET" else 0
    bits = []
    for index in range(16):
        data, q, enable, reset = index & 1, index >> 1 & 1, index >> 2 & 1, index >> 3 & 1
        reset_active = reset ^ lsr_inverted
        enable_active = {"1": 1, "0": 0}.get(cemux, enable ^ (cemux == "INV"))
        bits.append(value if reset_active else (data if enable_active else q))
    return "".join(str(bit) for bit in reversed(bits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="otf_top")
    parser.add_argument("--check", action="store_true",
                        help="only count, and fail if any flip-flop with a synchronous control set of its own is left")
    args = parser.parse_args()

    print(f"fold-lone-controls: reading {args.netlist}", flush=True)
    design, module = read_top(args.netlist, args.top, fail)
    cells = module["cells"]

    groups = collections.defaultdict(list)
    prototype = {}
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_FF":
            continue
        groups[control_key(name, cell)].append(name)
        # the multiplexer settings of a plain flip-flop, as synthesis writes them
        if plain(cell) and "SRMODE" not in cell["parameters"] and param(cell, "CEMUX", "CE") == "1":
            prototype.setdefault("CEMUX", cell["parameters"]["CEMUX"])
            prototype.setdefault("LSRMUX", cell["parameters"].get("LSRMUX", "LSR"))
    if not groups:
        fail("no TRELLIS_FF in the netlist")

    lone = [names[0] for names in groups.values() if len(names) == 1 and foldable(cells[names[0]])]
    lone.sort()
    asynchronous = [names[0] for names in groups.values()
                    if len(names) == 1 and param(cells[names[0]], "SRMODE", "LSR_OVER_CE") == "ASYNC"]

    if args.check:
        flops = sum(len(names) for names in groups.values())
        print(f"fold-lone-controls: {flops} flip-flops in {len(groups)} control sets, {len(lone)} with a "
              f"synchronous control set of their own, {len(asynchronous)} asynchronous ones left alone", flush=True)
        for name in lone[:5]:
            print(f"fold-lone-controls: {name} has a synchronous reset or enable of its own", flush=True)
        if lone:
            fail(f"{len(lone)} flip-flops have a synchronous control set of their own")
        return

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for cell in cells.values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int) and bit >= next_bit:
                    next_bit = bit + 1

    for name in lone:
        cell = cells[name]
        connections = cell["connections"]
        lut = {
            "hide_name": 0,
            "type": "LUT4",
            "parameters": {"INIT": lut_init(cell)},
            "attributes": {"src": "scripts/fold_lone_controls.py"},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": connections["DI"], "B": connections["Q"], "C": connections.get("CE", ["1"]),
                            "D": connections.get("LSR", ["0"]), "Z": [next_bit]},
        }
        cells[f"{name}$fold"] = lut
        module["netnames"][f"{name}$fold_di"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        connections["DI"] = [next_bit]
        connections["LSR"] = ["0"]
        connections.pop("CE", None)
        cell["port_directions"].pop("CE", None)
        # keep the clock, GSR and power-up value, drop the reset mode
        cell["parameters"]["CEMUX"] = prototype.get("CEMUX", "1")
        cell["parameters"]["LSRMUX"] = prototype.get("LSRMUX", "LSR")
        cell["parameters"].pop("SRMODE", None)
        next_bit += 1

    write_back(args.netlist, design)
    print(f"fold-lone-controls: {len(lone)} flip-flops with a synchronous control set of their own folded into "
          f"a LUT each, {len(asynchronous)} asynchronous ones left alone", flush=True)


if __name__ == "__main__":
    main()

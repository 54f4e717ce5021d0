#!/usr/bin/env python3
# Seed a shell lock for a changed shell from an older lock

# A change of shell logic shifts the numbers that yosys puts into the names
# of LUTs, carry cells and flip-flops of unnamed nets, so a name of the old
# lock can belong to other logic in the new netlist. Only flip-flops keyed by
# the register bit they drive, and RAM, I/O and clock cells, which keep the
# names of the source, are taken by key. A LUT or carry cell that feeds a
# flip-flop through DI goes to the LUT position beside that flip-flop's old
# place. Given the synthesized netlists of both designs, any other LUT goes to
# the place of the old LUT that shares most of the flip-flops around it (at
# least half of both sets together), and the rest are left free. The seed is loaded for one run, and the lock is then
# written from that run.

import argparse
import json
import re
import sys
from collections import Counter

from shell_lock import keys, read_lock, read_netlist, shell_cells

FF_BEL = re.compile(r"(X\d+/Y\d+/SLICE[A-D])\.FF([01])$")


def param(cell, name):
    value = str(cell.get("parameters", {}).get(name, "")).strip()
    return str(int(value, 2)) if re.fullmatch(r"[01]{2,}", value) else value


def signatures(path):
    # Give each LUT of a synthesized netlist the set of flip-flops around it:
    # the register bits on its inputs and the register bits whose data,
    # enable or reset it drives. A flip-flop is named by the first public name
    # of its output net, so that the sets of two netlists can be compared.
    with open(path) as handle:
        design = json.load(handle)
    module = next(module for module in design["modules"].values()
                  if module.get("attributes", {}).get("top") not in (None, "0" * 32))
    cells = module["cells"]
    names = {}
    for name, net in sorted(module["netnames"].items()):
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    register, loads = {}, {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bits = cell["connections"].get("Q", [])
        if bits and isinstance(bits[0], int) and bits[0] in names:
            register[bits[0]] = names[bits[0]]
            for port in ("DI", "M", "CE", "LSR"):
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        loads.setdefault(bit, set()).add(names[bits[0]])
    found = {}
    for name, cell in cells.items():
        if cell["type"] != "LUT4":
            continue
        members = set()
        for port in "ABCD":
            for bit in cell["connections"].get(port, []):
                if bit in register:
                    members.add(("in", register[bit]))
        for bit in cell["connections"].get("Z", []):
            members |= {("out", key) for key in loads.get(bit, ())}
        if members:
            found[name] = frozenset(members)
    return found


def best_matches(old_found, new_found, least):
    # Pair each new LUT with the old LUT that shares the largest part of its
    # flip-flops (Jaccard index), best pairs first, each old LUT once
    index = {}
    for name, members in old_found.items():
        for member in members:
            index.setdefault(member, []).append(name)
    pairs = []
    for name, members in new_found.items():
        shared = Counter(old for member in members for old in index.get(member, ()))
        for old, count in shared.items():
            score = count / len(members | old_found[old])
            if score >= least:
                pairs.append((-score, name, old))
    taken, matched = set(), {}
    for _, name, old in sorted(pairs):
        if name not in matched and old not in taken:
            matched[name] = old
            taken.add(old)
    return matched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lock", required=True, help="the older lock")
    parser.add_argument("--netlist", required=True, help="a routed netlist of the changed design")
    parser.add_argument("--old-netlist", help="the synthesized netlist of the older lock's design")
    parser.add_argument("--new-netlist", help="the synthesized netlist of the changed design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = read_lock(args.lock)
    _, cells, netnames, _ = read_netlist(args.netlist)
    shell, _ = shell_cells(cells, netnames)
    key = keys(cells, netnames)
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            bits = cell["connections"].get(port, [])
            if direction == "output" and bits and isinstance(bits[0], int):
                driver[bits[0]] = name

    # Take flip-flops, RAM, I/O and clock cells by key
    seed, counts = {}, {"flip-flop": 0, "by name": 0, "beside its flip-flop": 0, "by its flip-flops": 0, "free": 0}
    for name, (kind, _, unit) in shell.items():
        if name.startswith("$"):
            continue
        mode = param(cells[name], "MODE")
        if kind == "TRELLIS_FF":
            by_key = key[name].startswith("@")
        else:
            by_key = kind != "TRELLIS_COMB" or mode in ("DPRAM", "RAMW")
        entry = old.get(key[name])
        if by_key and entry and entry[0] == kind:
            seed[name] = (key[name], kind, entry[1], unit)
            counts["flip-flop" if kind == "TRELLIS_FF" else "by name"] += 1

    # Put each LUT or carry cell on DI beside its flip-flop
    used = {bel for _, _, bel, _ in seed.values()}
    for name, (_, kind, bel, _) in list(seed.items()):
        if kind != "TRELLIS_FF" or param(cells[name], "SD") != "1":
            continue
        bits = cells[name]["connections"].get("DI", [])
        source = driver.get(bits[0]) if bits and isinstance(bits[0], int) else None
        match = FF_BEL.match(bel)
        if not source or not match or source in seed or source not in shell or source.startswith("$"):
            continue
        lut_bel = f"{match[1]}.K{match[2]}"
        if lut_bel in used:
            continue
        used.add(lut_bel)
        seed[source] = (key[source], shell[source][0], lut_bel, shell[source][2])
        counts["beside its flip-flop"] += 1
    # Put each other LUT where the old LUT that shares most of its flip-flops was
    if args.old_netlist and args.new_netlist:
        old_found = {name: members for name, members in signatures(args.old_netlist).items()
                     if name in old and old[name][0] == "TRELLIS_COMB"}
        new_found = {name: members for name, members in signatures(args.new_netlist).items()
                     if name in shell and name not in seed}
        for name, source in sorted(best_matches(old_found, new_found, 0.5).items()):
            entry = old.get(source)
            if name in seed or name not in shell or not entry or entry[0] != shell[name][0] or entry[1] in used:
                continue
            used.add(entry[1])
            seed[name] = (key[name], shell[name][0], entry[1], shell[name][2])
            counts["by its flip-flops"] += 1
    counts["free"] = len(shell) - len(seed)

    with open(args.out, "w") as handle:
        handle.write(f"# Shell lock seed, generated by scripts/seed_lock.py from {args.lock} and {args.netlist}.\n")
        handle.write("# Load it for one run and write the lock from that run.\n")
        handle.write("# cell\ttype\tBEL\tunit\n")
        handle.writelines(sorted(f"{k}\t{kind}\t{bel}\t{unit}\n" for k, kind, bel, unit in seed.values()))
    print("seed-lock: " + ", ".join(f"{count} {what}" for what, count in counts.items()), flush=True)
    if not seed:
        sys.exit("seed-lock: FAIL no cell of the old lock is in the netlist")


if __name__ == "__main__":
    main()

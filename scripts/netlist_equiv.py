#!/usr/bin/env python3
# Equivalence check of the netlist rewrites

# The rewrites after the join change flip-flops (data, enable, reset and the
# move from DI to M), add one LUT4 per folded flip-flop and disconnect carry
# outputs. This script compares the two netlists cell by cell, fails on
# anything that the cell models of flow/equiv_cells.v do not cover, writes
# each netlist as a view for flow/equiv.tcl and runs the proof.
#
# nextpnr decides the flip-flop's data select SD while packing (ecp5/pack.cc,
# pack_ffs): a flip-flop paired with the LUT on its DI gets SD 1 and reads
# DI, every other one gets SD 0 and its DI is renamed to M, which does
# nothing on a flip-flop that has no DI. The data net is therefore DI where
# DI is connected and M otherwise, and the view writes SD to match. Where
# both are connected the rename would write DI over M, so such a flip-flop is
# refused, as is LSRMODE PRLD, where M is a preload value.

import argparse
import collections
import json
import os
import re
import resource
import subprocess
import sys
import time

MODELLED = {"TRELLIS_FF", "LUT4", "CCU2C"}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOX_TBUF = "EQUIV_TBUF"


def fail(message):
    print(f"netlist-equiv: FAIL {message}", flush=True)
    sys.exit(1)


def load(path, top):
    print(f"netlist-equiv: reading {path}", flush=True)
    try:
        with open(path) as handle:
            design = json.load(handle)
        return design, design["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")


def param(cell, name, default):
    return str(cell["parameters"].get(name, default)).strip()


def flop_errors(name, cell):
    """What the flip-flop model cannot represent"""
    connections = cell["connections"]
    errors = []
    if "DI" in connections and "M" in connections:
        errors.append("both DI and M connected")
    if "DI" not in connections and "M" not in connections:
        errors.append("neither DI nor M connected")
    if param(cell, "LSRMODE", "LSR") != "LSR":
        errors.append(f"LSRMODE {param(cell, 'LSRMODE', 'LSR')}")
    if "CLK" not in connections:
        errors.append("no CLK")
    if "LSR" not in connections:
        errors.append("no LSR")
    if param(cell, "CEMUX", "1") not in ("1", "0") and "CE" not in connections:
        errors.append(f"CEMUX {param(cell, 'CEMUX', '1')} without CE")
    if param(cell, "CLKMUX", "CLK") not in ("CLK", "INV"):
        errors.append(f"CLKMUX {param(cell, 'CLKMUX', 'CLK')}")
    if param(cell, "LSRMUX", "LSR") not in ("LSR", "INV"):
        errors.append(f"LSRMUX {param(cell, 'LSRMUX', 'LSR')}")
    if param(cell, "SRMODE", "LSR_OVER_CE") not in ("LSR_OVER_CE", "ASYNC"):
        errors.append(f"SRMODE {param(cell, 'SRMODE', 'LSR_OVER_CE')}")
    return [f"{name}: {error}" for error in errors]


def flop_state(cell):
    """What the proof takes as given for a flip-flop: its output, clock and power-up value"""
    connections = cell["connections"]
    return (str(connections.get("Q")), str(connections.get("CLK")), param(cell, "CLKMUX", "CLK"),
            param(cell, "GSR", "ENABLED"), param(cell, "REGSET", "RESET"))


def classify(gold, gate):
    """Sort the cells of both netlists by what the rewrites did to them"""
    classes = collections.Counter()
    errors = []
    for name in sorted(set(gold) | set(gate)):
        before, after = gold.get(name), gate.get(name)
        if before is None:
            if after["type"] == "LUT4" and name.endswith("$fold"):
                classes["fold LUT4 added"] += 1
            elif after["type"] in ("LUT4", "CCU2C"):
                classes[f"{after['type']} added"] += 1
            else:
                errors.append(f"{name}: {after['type']} added")
            continue
        if after is None:
            if before["type"] in ("LUT4", "CCU2C"):
                classes[f"{before['type']} removed"] += 1
            else:
                errors.append(f"{name}: {before['type']} removed")
            continue
        if before["type"] != after["type"]:
            errors.append(f"{name}: type {before['type']} became {after['type']}")
            continue
        kind = before["type"]
        if kind == "TRELLIS_FF" and flop_state(before) != flop_state(after):
            errors.append(f"{name}: output, clock, GSR or REGSET changed")
        if kind not in MODELLED and before["parameters"] != after["parameters"]:
            errors.append(f"{name}: parameters of the {kind} black box changed")
        if before["parameters"] == after["parameters"] and before["connections"] == after["connections"]:
            classes[f"{kind} unchanged"] += 1
            continue
        if kind == "TRELLIS_FF":
            moved = "M" in after["connections"] and "M" not in before["connections"]
            data = after["connections"].get("M" if moved else "DI")
            if before["parameters"] != after["parameters"]:
                classes["TRELLIS_FF folded"] += 1
            elif moved:
                same = data == before["connections"].get("DI")
                classes[f"TRELLIS_FF {'data' if same else 'data net changed and'} moved to M"] += 1
            else:
                classes["TRELLIS_FF data net changed"] += 1
        elif kind == "CCU2C" and {port: bits for port, bits in after["connections"].items() if port != "COUT"} \
                == {port: bits for port, bits in before["connections"].items() if port != "COUT"} \
                and after["connections"].get("COUT") == ["x"]:
            classes["CCU2C carry output cut"] += 1
        else:
            classes[f"{kind} changed"] += 1
    return classes, errors


def write_view(design, module, top, path):
    """The top module with SD set on every flip-flop, and a black box for every other cell type"""

    # Drop the names of nets that nothing reads, such as a cut carry output,
    # so that the proof does not compare them
    readers = set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                readers.update(bits)
    for port in module["ports"].values():
        if port["direction"] != "input":
            readers.update(port["bits"])
    module["netnames"] = {name: net for name, net in module["netnames"].items()
                          if any(bit in readers for bit in net["bits"] if isinstance(bit, int))}

    # Compare every flip-flop clock net as an output, because the proof
    # clocks every flip-flop alike
    clocks = sorted({cell["connections"]["CLK"][0] for cell in module["cells"].values()
                     if cell["type"] == "TRELLIS_FF" and isinstance(cell["connections"]["CLK"][0], int)})
    for bit in clocks:
        module["ports"][f"equiv_clock_{bit}"] = {"direction": "output", "bits": [bit]}

    library = {}
    for cell in module["cells"].values():
        kind = cell["type"]

        # leave cut outputs unconnected, which the hierarchy check wants
        for port, bits in list(cell["connections"].items()):
            if cell["port_directions"].get(port) == "output" and all(bit == "x" for bit in bits):
                del cell["connections"][port]

        if kind == "TRELLIS_FF":
            cell["parameters"]["SD"] = "1" if "DI" in cell["connections"] else "0"
        elif kind == "$_TBUF_":
            cell["type"] = BOX_TBUF
            library[BOX_TBUF] = {"attributes": {"blackbox": "00000000000000000000000000000001"},
                                 "ports": {port: {"direction": direction, "bits": [2 + index]}
                                           for index, (port, direction) in
                                           enumerate(sorted(cell["port_directions"].items()))},
                                 "cells": {}, "netnames": {}}
        elif kind not in MODELLED and kind not in library:
            if kind not in design["modules"]:
                fail(f"no definition of cell type {kind}")
            library[kind] = design["modules"][kind]
            library[kind]["attributes"]["blackbox"] = "00000000000000000000000000000001"
    view = {"creator": design.get("creator", ""), "modules": {top: module, **library}}
    with open(path, "w") as handle:
        json.dump(view, handle)
    return sorted(library)


def prove(out, top, yosys):
    """Run the proof and read its status"""
    status = os.path.join(out, "status.txt")
    if os.path.exists(status):
        os.remove(status)
    print(f"netlist-equiv: proving, log in {out}/equiv.log", flush=True)
    start = time.monotonic()
    log = os.path.abspath(os.path.join(out, "equiv.log"))
    result = subprocess.run([yosys, "-q", "-l", log, "-c", "flow/equiv.tcl"],
                            env={**os.environ, "VIEW": os.path.abspath(out), "TOP": top}, cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss // 1024

    try:
        with open(status) as handle:
            text = handle.read()
    except OSError:
        text = ""
    found = re.search(r"Found (\d+) \$equiv cells", text)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    for line in re.findall(r"^\s*Unproven \$equiv .*$", text, re.MULTILINE)[:20]:
        print(f"netlist-equiv: {line.strip()}", flush=True)
    if result.returncode != 0 or not found or not counts:
        print(result.stdout[-3000:], flush=True)
    print(f"netlist-equiv: yosys exited {result.returncode} after {seconds:.0f} s, peak memory {memory} MB",
          flush=True)
    if not found or not counts:
        fail("no equivalence status in the log")
    total, proven, unproven = int(found.group(1)), int(counts.group(1)), int(counts.group(2))
    print(f"netlist-equiv: {proven} of {total} equivalence points proved, {unproven} unproven", flush=True)
    if unproven or proven != total or total == 0 or result.returncode != 0:
        fail("the rewritten netlist is not proved equal to the joined one")


def plant(kind, path, out, top):
    """Copy a rewritten netlist with one error of the given kind"""
    design, module = load(path, top)
    cells = module["cells"]
    if kind == "fold":
        # flip the entry for DI 1, Q 0 and the enable and reset at their
        # constant or active values, which the flip-flop can reach
        name = min(name for name in cells if name.endswith("$fold"))
        connections = cells[name]["connections"]
        enable = connections["C"][0] if connections["C"][0] in ("0", "1") else "1"
        reset = connections["D"][0] if connections["D"][0] in ("0", "1") else "0"
        index = 1 + 4 * int(enable) + 8 * int(reset)
        init = list(cells[name]["parameters"]["INIT"])
        init[15 - index] = "1" if init[15 - index] == "0" else "0"
        cells[name]["parameters"]["INIT"] = "".join(init)
        print(f"netlist-equiv: planted INIT bit {index} of {name} flipped", flush=True)
    elif kind == "pair":
        # swap the data nets of the first two flip-flops on M that differ
        moved = sorted(name for name, cell in cells.items()
                       if cell["type"] == "TRELLIS_FF" and "M" in cell["connections"])
        first = moved[0]
        second = next((name for name in moved[1:]
                       if cells[name]["connections"]["M"] != cells[first]["connections"]["M"]), None)
        if second is None:
            fail("no two flip-flops on M with different data to swap")
        cells[first]["connections"]["M"], cells[second]["connections"]["M"] = \
            cells[second]["connections"]["M"], cells[first]["connections"]["M"]
        print(f"netlist-equiv: planted M of {first} and {second} swapped", flush=True)
    elif kind == "carry":
        # cut the first carry output that another chain cell reads
        carries = {bit for cell in cells.values() if cell["type"] == "CCU2C"
                   for bit in cell["connections"].get("CIN", [])}
        name = min(name for name, cell in cells.items() if cell["type"] == "CCU2C"
                   and cell["connections"].get("COUT", ["x"])[0] in carries)
        cells[name]["connections"]["COUT"] = ["x"]
        print(f"netlist-equiv: planted carry output of {name} cut", flush=True)
    with open(out, "w") as handle:
        json.dump(design, handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="otf_top")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="compare, write the views and prove")
    check.add_argument("joined")
    check.add_argument("rewritten")
    check.add_argument("out")
    check.add_argument("--yosys", default="yosys")
    planted = commands.add_parser("plant", help="copy a rewritten netlist with one error")
    planted.add_argument("kind", choices=("fold", "pair", "carry"))
    planted.add_argument("rewritten")
    planted.add_argument("out")
    args = parser.parse_args()

    if args.command == "plant":
        plant(args.kind, args.rewritten, args.out, args.top)
        return

    gold_design, gold = load(args.joined, args.top)
    gate_design, gate = load(args.rewritten, args.top)

    # Compare the ports and every cell by name
    if gold["ports"] != gate["ports"]:
        fail("the top-level ports differ")
    classes, errors = classify(gold["cells"], gate["cells"])
    for label, count in sorted(classes.items()):
        print(f"netlist-equiv: {count:6d} {label}", flush=True)

    # Refuse flip-flops outside the model
    for module in (gold, gate):
        for name, cell in module["cells"].items():
            if cell["type"] == "TRELLIS_FF":
                errors += flop_errors(name, cell)
    for error in errors[:20]:
        print(f"netlist-equiv: {error}", flush=True)
    if errors:
        fail(f"{len(errors)} cells outside the equivalence models or with changed clock or black box")

    # Write the views and prove them equal
    os.makedirs(args.out, exist_ok=True)
    boxes = write_view(gold_design, gold, args.top, os.path.join(args.out, "gold.json"))
    write_view(gate_design, gate, args.top, os.path.join(args.out, "gate.json"))
    print(f"netlist-equiv: views written, black boxes {' '.join(boxes) or 'none'}", flush=True)
    prove(args.out, args.top, args.yosys)


if __name__ == "__main__":
    main()

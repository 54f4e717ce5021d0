#!/usr/bin/env python3
# Packed cells of every unit in a routed design, by instance name

import argparse
import collections
import json
import re
import sys

# Instance name prefix to the budget rows of the specification. Packing
# names a cell after the net it drives, which keeps the instance path of
# that net; a cell whose name carries no path is counted as unassigned.
ROWS = [
    (r"link\[\d+\]\.|engine_shell\.link\[\d+\]\.check", "LVDS receive, align, unpack"),
    (r"engine_shell\.engine\.(g_prep|u_refsel)", "Reference-hit and distance prep"),
    (r"engine_shell\.engine\.g_triplet", "Pattern triplet"),
    (r"engine_shell\.engine\.(g_displaced\.)?u_network", "pT and impact-parameter network"),
    (r"engine_shell\.engine\.", "Sort and ghost busting"),
    (r"readout\.builder\.|readout\.(stub|candidate)", "Latency buffer, event builder"),
    (r"readout\.|mac\.", "Gigabit MAC, readout"),
    (r"out_link\.|out_lane", "Output link"),
    (r"bridge\.|bus_cdc\.|osc_bus_cdc\.|engine_shell\.|playback\.|monitor\.|clocks\.|"
     r"\w+_reset\.|link_reset|usb_|osc_", "Host bridge, registers, playback"),
]
TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    args = parser.parse_args()
    print(f"unit-cells: reading {args.routed}", flush=True)
    try:
        with open(args.routed) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"unit-cells: FAIL cannot read {args.routed}: {error}")
    if len(modules) != 1:
        sys.exit(f"unit-cells: FAIL expected one flattened module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if cell["type"] not in TYPES:
            continue
        row = next((r for pattern, r in ROWS if re.match(pattern, name)), "unassigned")
        counts[row][cell["type"]] += 1

    order = list(dict.fromkeys(r for _, r in ROWS)) + ["unassigned"]
    total = collections.Counter()
    print("| Unit | " + " | ".join(TYPES) + " |")
    print("| --- |" + " --- |" * len(TYPES))
    for row in order:
        print(f"| {row} | " + " | ".join(str(counts[row][t]) for t in TYPES) + " |")
        total.update(counts[row])
    print("| Total | " + " | ".join(str(total[t]) for t in TYPES) + " |")
    print("unit-cells: done")


if __name__ == "__main__":
    main()

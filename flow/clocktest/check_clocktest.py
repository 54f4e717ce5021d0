#!/usr/bin/env python3
"""Clock structure check on a nextpnr-ecp5 log, report and text configuration."""

import argparse
import json
import re
import sys
from collections import defaultdict

PROMOTED = re.compile(r"Promoted '(?P<net>[^']+)' to bank (?P<bank>\d) ECLK(?P<index>\d)\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--clocks", type=int, default=5, help="fabric clocks that must be timed")
    args = parser.parse_args()
    failures = []

    # Read inputs
    try:
        log = open(args.log).read()
        report = json.load(open(args.report))
        config = open(args.config).read()
    except (OSError, ValueError) as error:
        print(f"check_clocktest: FAIL, cannot read input: {error}")
        return 1

    if "ERROR" in log:
        failures.append("nextpnr log contains ERROR")

    # Check edge clock promotion
    banks_of = defaultdict(dict)
    owner = {}
    for match in PROMOTED.finditer(log):
        net, bank, index = match["net"], int(match["bank"]), int(match["index"])
        banks_of[net][bank] = index
        if (bank, index) in owner and owner[(bank, index)] != net:
            failures.append(f"bank {bank} ECLK{index} promoted for {owner[(bank, index)]} and {net}")
        owner[(bank, index)] = net
    print(f"check_clocktest: {len(banks_of)} edge clock nets promoted")
    for net, banks in sorted(banks_of.items()):
        print(f"  {net}: " + ", ".join(f"bank {b} ECLK{i}" for b, i in sorted(banks.items())))
        if len(set(banks.values())) != 1:
            failures.append(f"{net} uses different ECLK indices across banks {sorted(banks)}")
    expected_spans = [{6, 7}, {2, 3}, {3}]
    spans = sorted((set(b) for b in banks_of.values()), key=len, reverse=True)
    for span in expected_spans:
        if span not in spans:
            failures.append(f"no edge clock spans exactly banks {sorted(span)}")
        else:
            spans.remove(span)

    # Check dividers and bridges in the bitstream configuration
    dividers = set(re.findall(r"enum: (CLKDIV_[LR][01])\.DIV 2\.0", config))
    bridges = set(re.findall(r"enum: (BRGECLKSYNC[01])\.MODE ECLKSYNCB", config))
    print(f"check_clocktest: dividers {sorted(dividers)}, bridge syncs {sorted(bridges)}")
    if len(dividers) != 3 or not {"CLKDIV_R0", "CLKDIV_R1"} <= dividers:
        failures.append("expected one left and both right CLKDIVF at DIV 2.0")
    if len(bridges) != 2:
        failures.append("expected both ECLKBRIDGECS synchronizers in use")

    # Check every timed clock
    fmax = report.get("fmax", {})
    if len(fmax) < args.clocks:
        failures.append(f"only {len(fmax)} clocks timed, expected {args.clocks}")
    for clock, figures in sorted(fmax.items()):
        verdict = "PASS" if figures["achieved"] >= figures["constraint"] else "FAIL"
        print(f"  {clock}: {figures['achieved']:.1f} MHz at {figures['constraint']:.1f} MHz {verdict}")
        if verdict == "FAIL":
            failures.append(f"{clock} misses its constraint")

    for failure in failures:
        print(f"check_clocktest: FAIL, {failure}")
    if failures:
        return 1
    print("check_clocktest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

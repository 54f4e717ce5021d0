#!/usr/bin/env python3
"""Check an out-of-context nextpnr run of an engine unit against its clock target."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--mhz", type=float, required=True, help="required clock frequency")
    parser.add_argument("--unit", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
    except (OSError, json.JSONDecodeError) as error:
        print(f"check_fmax: {args.unit}: cannot read the run: {error}")
        return 1

    if "Program finished normally" not in log:
        print(f"check_fmax: {args.unit}: nextpnr did not finish normally")
        return 1

    clocks = report.get("fmax")
    if not isinstance(clocks, dict) or not clocks:
        print(f"check_fmax: {args.unit}: report has no fmax section")
        return 1

    # The log's last figure per clock must agree with the report.
    logged = dict(re.findall(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz", log))
    failed = False
    for name, figures in clocks.items():
        try:
            achieved = float(figures["achieved"])
        except (KeyError, TypeError, ValueError):
            print(f"check_fmax: {args.unit}: clock {name} has no achieved frequency")
            return 1
        if name not in logged or abs(float(logged[name]) - achieved) > 0.01:
            print(f"check_fmax: {args.unit}: clock {name} disagrees between log and report")
            return 1
        verdict = "meets" if achieved >= args.mhz else "misses"
        print(f"check_fmax: {args.unit}: clock {name} {achieved:.2f} MHz {verdict} {args.mhz:.2f} MHz")
        failed |= achieved < args.mhz

    used = {name: cell["used"] for name, cell in report.get("utilization", {}).items() if cell.get("used")}
    print(f"check_fmax: {args.unit}: " + ", ".join(f"{name} {count}" for name, count in sorted(used.items())))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

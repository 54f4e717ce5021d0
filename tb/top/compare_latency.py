#!/usr/bin/env python3
# Latency agreement between runs

import re
import sys

TOLERANCE_NS = 0.1
PATTERN = re.compile(r"^top: latency min ([0-9.]+) ns .* max ([0-9.]+) ns")


def main():
    values = []
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                found = [PATTERN.match(line) for line in handle]
        except OSError as error:
            sys.exit(f"top-latency: cannot read {path}: {error}")
        found = [match for match in found if match]
        if not found:
            sys.exit(f"top-latency: no latency line in {path}")
        low, high = float(found[-1].group(1)), float(found[-1].group(2))
        print(f"top-latency: {path}: {low:.3f} to {high:.3f} ns")
        values += [low, high]
    if not values:
        sys.exit("top-latency: no logs given")
    if max(values) - min(values) > TOLERANCE_NS:
        sys.exit(f"top-latency: FAIL, latency spans {min(values):.3f} to {max(values):.3f} ns")
    print(f"top-latency: PASS, {min(values):.3f} ns in every run")


if __name__ == "__main__":
    main()

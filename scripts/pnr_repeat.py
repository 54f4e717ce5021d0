#!/usr/bin/env python3
# Repeated place-and-route runs

import argparse
import hashlib
import re
import sys
from pathlib import Path

STAGES = ("packing", "placement", "routing")
CHECKSUM = re.compile(r"^Info: Checksum: 0x([0-9a-f]{8})$")
FMAX = re.compile(r"^Info: Max frequency for clock +'(.+)': ([0-9.]+) MHz")


def fail(message):
    print(f"pnr-repeat: FAIL {message}", flush=True)
    sys.exit(1)


def read_run(folder):
    log = folder / "nextpnr.log"
    config = folder / "otf_top.config"
    if not log.is_file() or not config.is_file():
        fail(f"{folder} holds no nextpnr.log or otf_top.config")
    checksums, clocks = [], {}
    for line in log.read_text().splitlines():
        match = CHECKSUM.match(line)
        if match:
            checksums.append(match.group(1))
        match = FMAX.match(line)
        if match:
            clocks[match.group(1)] = match.group(2)
    if len(checksums) != len(STAGES):
        fail(f"{log} gives {len(checksums)} checksums, expected one after each of {', '.join(STAGES)}")
    digest = hashlib.sha256(config.read_bytes()).hexdigest()
    return dict(zip(STAGES, checksums)), digest, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--markdown")
    args = parser.parse_args()

    runs = [Path(args.first), Path(args.second)]
    print(f"pnr-repeat: comparing {runs[0]} and {runs[1]}", flush=True)
    first, second = read_run(runs[0]), read_run(runs[1])

    rows, problems = [], []
    for stage in STAGES:
        rows.append((f"checksum after {stage}", f"0x{first[0][stage]}", f"0x{second[0][stage]}"))
        if first[0][stage] != second[0][stage]:
            problems.append(f"checksum after {stage}")
    rows.append(("configuration sha256", first[1][:16], second[1][:16]))
    if first[1] != second[1]:
        problems.append("configuration")
    for clock in sorted(set(first[2]) | set(second[2])):
        rows.append((f"{clock} (MHz)", first[2].get(clock, "-"), second[2].get(clock, "-")))

    for name, a, b in rows:
        print(f"pnr-repeat: {name}: {a} {'==' if a == b else '!='} {b}", flush=True)
    if args.markdown:
        lines = ["| Figure | First run | Second run |", "| --- | --- | --- |"]
        lines += [f"| {name} | {a} | {b} |" for name, a, b in rows]
        Path(args.markdown).write_text("\n".join(lines) + "\n")
    for problem in problems:
        print(f"pnr-repeat: FAIL {problem} differs", flush=True)
    if problems:
        sys.exit(1)
    print("pnr-repeat: both runs give the same checksums and configuration", flush=True)


if __name__ == "__main__":
    main()

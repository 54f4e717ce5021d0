#!/usr/bin/env python3
# Late endpoints of a routed design, grouped by register

import argparse
import json
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"pnr-endpoints: FAIL {message}", flush=True)
    sys.exit(1)


def register_name(cell):
    # Strip the names that packing and mapping append, and the bit indices.
    name = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|\$).*", "", cell)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--margin", type=float, default=0.3, help="also list endpoints this close to the period (ns)")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            fail(f"report has no '{section}' section (nextpnr needs --detailed-timing-report)")

    period = {}
    for clock, figures in report["fmax"].items():
        if figures.get("constraint") is None:
            fail(f"clock {clock} has no constraint")
        period[f"posedge {clock}"] = 1000.0 / figures["constraint"]

    # The endpoint delays of the detailed report are arrival times from the
    # launching clock edge, so an endpoint is late when it arrives after the
    # period of its capturing clock.
    late = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    checked = 0
    for net in report["detailed_net_timings"]:
        for end in net.get("endpoints", []):
            event = end.get("event", "")
            delay = end.get("delay")
            if event not in period or net.get("event") != event:
                continue
            if not isinstance(delay, list) or len(delay) != 2:
                fail(f"net {net.get('net')} has an endpoint without an arrival pair")
            checked += 1
            if delay[1] > period[event] - args.margin:
                group = late[event][register_name(end["cell"])]
                group[0] += 1
                group[1] = max(group[1], delay[1])
    if checked == 0:
        fail("no same-clock endpoint found in the detailed report")

    print(f"pnr-endpoints: {checked} same-clock endpoints read; the detailed report covers a subset of the nets")
    for event in sorted(period):
        groups = late.get(event, {})
        print(f"## {event}: period {period[event]:.2f} ns, {len(groups)} registers late or within {args.margin} ns")
        if groups:
            print("| Register | Endpoints | Latest arrival (ns) | Slack (ns) |")
            print("| --- | --- | --- | --- |")
            for name, (count, arrival) in sorted(groups.items(), key=lambda item: -item[1][1]):
                print(f"| {name} | {count} | {arrival:.2f} | {period[event] - arrival:.2f} |")
    print("pnr-endpoints: done")


if __name__ == "__main__":
    main()

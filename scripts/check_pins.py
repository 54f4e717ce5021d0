#!/usr/bin/env python3
"""Pin and bank check of the LPF against the top-level ports and the Trellis database."""

import argparse
import json
import re
import sys
from collections import defaultdict

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# Supply of each bank and of each IO type
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}
IO_VCCIO = {"LVDS": 2.5, "LVCMOS33": 3.3}
DIFFERENTIAL = {"LVDS"}

# Place ports by rule (name pattern, banks, IO type)
PLACEMENT = [
    (r"bx_clk|l1a|orbit", {2}, "LVDS"),
    (r"link0_rx\[\d\]", {6}, "LVDS"),
    (r"link1_rx\[\d\]", {7}, "LVDS"),
    (r"link2_rx\[\d\]", {2}, "LVDS"),
    (r"link3_rx\[\d\]", {3}, "LVDS"),
    (r"out_tx\[\d\]", {3}, "LVDS"),
    (r"osc_clk|usb_.*|rgmii_.*|mdc|mdio|phy_reset_n", {0, 1}, "LVCMOS33"),
]
LINKS = ["link0_rx", "link1_rx", "link2_rx", "link3_rx", "out_tx"]
CLOCKS = {"bx_clk": (40.0, "PCLKT2_0"), "osc_clk": (125.0, None), "usb_clk": (60.0, None)}

PORT_DECL = re.compile(
    r"^\s*(input|output|inout)\s+(?:wire|logic|reg)?\s*(?:signed\s*)?(\[(\d+)\s*:\s*(\d+)\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)\s*,?\s*(//.*)?$")
LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$')


def parse_ports(path):
    """Return {bit name: direction} from the ANSI header of otf_top."""
    text = open(path).read()
    header = re.search(r"module\s+otf_top\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path}: no otf_top port list")
    ports = {}
    for line in header.group(1).splitlines():
        stripped = line.split("//")[0].strip()
        if not stripped:
            continue
        match = PORT_DECL.match(line)
        if not match:
            raise ValueError(f"{path}: cannot parse port line: {line.strip()}")
        direction, _, high, low, names, _ = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def parse_lpf(path):
    sites, iotypes, attributes, frequencies = {}, {}, {}, {}
    problems = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if match := LOCATE.match(line):
            name, site = match.groups()
            if name in sites:
                problems.append(f"line {number}: {name} located twice")
            sites[name] = site
        elif match := IOBUF.match(line):
            name = match.group(1)
            pairs = dict(item.split("=") for item in match.group(2).split())
            if "IO_TYPE" not in pairs:
                problems.append(f"line {number}: {name} has no IO_TYPE")
            iotypes[name] = pairs.get("IO_TYPE")
            attributes[name] = pairs
        elif match := FREQUENCY.match(line):
            frequencies[match.group(1)] = float(match.group(2))
        else:
            problems.append(f"line {number}: cannot parse: {line}")
    return sites, iotypes, attributes, frequencies, problems


def load_package(path):
    database = json.load(open(path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins, by_location = {}, {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = dict(metadata[key], pin=pin)
        pins[pin] = info
        by_location[key] = pin
    return pins, by_location


def partner(pin_info, by_location):
    pairs = {"A": "B", "C": "D"}
    if pin_info["pio"] not in pairs:
        return None
    return by_location.get((pin_info["row"], pin_info["col"], pairs[pin_info["pio"]]))


def check(args):
    failures = []
    ports = parse_ports(args.top)
    sites, iotypes, attributes, frequencies, problems = parse_lpf(args.lpf)
    pins, by_location = load_package(args.iodb)
    failures += problems
    print(f"check_pins: {len(ports)} port bits in {args.top}, {len(sites)} located in {args.lpf}")

    # Require a pin and an IO type on every port and on nothing else
    for name in ports:
        if name not in sites:
            failures.append(f"{name} has no pin")
        if not iotypes.get(name):
            failures.append(f"{name} has no IO_TYPE")
    for name in set(sites) | set(iotypes) | set(frequencies):
        if name not in ports:
            failures.append(f"{name} is constrained but is not a port of otf_top")

    # Check pins, banks and differential pairs
    used = {}
    bank_types = defaultdict(set)
    for name, site in sorted(sites.items()):
        if site not in pins:
            failures.append(f"{name}: {site} is not a pin of {PACKAGE}")
            continue
        info = pins[site]
        bank = info["bank"]
        iotype = iotypes.get(name)
        claimed = [site]
        rule = next((r for r in PLACEMENT if re.fullmatch(r[0], name)), None)
        if rule is None:
            failures.append(f"{name}: no bank rule")
        else:
            if bank not in rule[1]:
                failures.append(f"{name}: {site} is in bank {bank}, plan says {sorted(rule[1])}")
            if iotype != rule[2]:
                failures.append(f"{name}: IO_TYPE {iotype}, plan says {rule[2]}")
        if bank not in BANK_VCCIO:
            failures.append(f"{name}: bank {bank} is not in the bank plan")
        if iotype in IO_VCCIO:
            bank_types[bank].add(iotype)
            if bank in BANK_VCCIO and IO_VCCIO[iotype] != BANK_VCCIO[bank]:
                failures.append(f"{name}: {iotype} needs {IO_VCCIO[iotype]} V, bank {bank} is {BANK_VCCIO[bank]} V")
        elif iotype:
            failures.append(f"{name}: IO_TYPE {iotype} is not in the plan")
        if ports.get(name) != "input" and "DIFFRESISTOR" in attributes.get(name, {}):
            failures.append(f"{name}: DIFFRESISTOR on a pin that is not an input")
        if iotype in DIFFERENTIAL:
            complement = partner(info, by_location)
            if complement is None:
                failures.append(f"{name}: {site} (PIO {info['pio']}) is not the true side of a pair")
            else:
                claimed.append(complement)
            if bank not in (2, 3, 6, 7):
                failures.append(f"{name}: differential pin {site} is not on the left or right side")
            if ports.get(name) == "output" and info["pio"] != "A":
                failures.append(f"{name}: output {site} is not on a true LVDS A/B pair")
        for pin in claimed:
            if pin in used:
                failures.append(f"{name}: pin {pin} is already used by {used[pin]}")
            used[pin] = name

    # Keep each link in one bank
    for link in LINKS:
        banks = {pins[s]["bank"] for n, s in sites.items() if n.startswith(link + "[") and s in pins}
        if len(banks) > 1:
            failures.append(f"{link} spans banks {sorted(banks)}")

    # Check clock pins and frequencies
    for clock, (mhz, function) in CLOCKS.items():
        site = sites.get(clock)
        info = pins.get(site, {})
        if not info.get("function", "").startswith("PCLKT"):
            failures.append(f"{clock}: {site} is not a PCLK pin")
        if function and info.get("function") != function:
            failures.append(f"{clock}: {site} is {info.get('function')}, plan says {function}")
        if frequencies.get(clock) != mhz:
            failures.append(f"{clock}: FREQUENCY {frequencies.get(clock)} MHz, expected {mhz}")

    for bank, types in sorted(bank_types.items()):
        print(f"  bank {bank}: {', '.join(sorted(types))}, {sum(1 for p in used if pins[p]['bank'] == bank)} pins")

    # Compare the document with the LPF
    if args.doc:
        rows = parse_doc(args.doc)
        print(f"check_pins: {len(rows)} port rows in {args.doc}")
        for name in ports:
            info = pins.get(sites.get(name), {})
            pin = sites.get(name, "")
            if info and iotypes.get(name) in DIFFERENTIAL:
                pin = f"{pin} / {partner(info, by_location)}"
            expected = [name, pin, str(info.get("bank", "")), iotypes.get(name, ""), ports[name]]
            if name not in rows:
                failures.append(f"{args.doc}: no row for {name}")
            elif rows[name] != expected:
                failures.append(f"{args.doc}: row {rows[name]} differs from {expected}")
        for name in rows:
            if name not in ports:
                failures.append(f"{args.doc}: row for {name}, which is not a port")
    return failures


def parse_doc(path):
    """Return {port bit: [port, pin, bank, io type, direction]} from the list tables."""
    rows, cells = {}, []
    for line in open(path).read().splitlines() + [""]:
        stripped = line.strip()
        if stripped.startswith("- ") and cells:
            cells.append(stripped[2:])
            continue
        if len(cells) == 5 and cells[0] != "Port":
            rows[cells[0]] = cells
        cells = [stripped[4:]] if stripped.startswith("* - ") else []
    return {name: [cell.strip("`") for cell in row] for name, row in
            ((name.strip("`"), row) for name, row in rows.items())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/otf_top.lpf")
    parser.add_argument("--top", default="rtl/shell/otf_top.sv")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--doc", help="pin document whose port tables must agree with the LPF")
    args = parser.parse_args()
    try:
        failures = check(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_pins: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"check_pins: FAIL, {failure}")
    if failures:
        print(f"check_pins: {len(failures)} failures")
        return 1
    print("check_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Constant inputs of the multipliers in a routed netlist

# flow/local_constants.py moves every constant input of a multiplier from the
# packer's shared constant nets onto a driver next to its DSP block. This
# check fails when a multiplier input is still on a shared net, and when a
# local driver reads or feeds anything else.

import argparse
import json
import sys

SHARED = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def fail(message):
    print(f"check-local-constants: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"check-local-constants: reading {args.netlist}", flush=True)
    try:
        with open(args.netlist) as handle:
            module = next(iter(json.load(handle)["modules"].values()))
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        fail(f"cannot read {args.netlist}: {error}")

    # Find the bits of the shared and the local constant nets
    shared = {netnames[name]["bits"][0]: name for name in SHARED if name in netnames}
    local = {net["bits"][0] for name, net in netnames.items() if name.startswith("$local_")}

    # Count multiplier inputs on each
    multipliers = 0
    on_shared = []
    on_local = 0
    for name, cell in cells.items():
        if cell["type"] != "MULT18X18D":
            continue
        multipliers += 1
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or not bits:
                continue
            if bits[0] in shared:
                on_shared.append(f"{name}.{port}")
            elif bits[0] in local:
                on_local += 1

    # Each local driver is a LUT of no inputs that feeds multipliers only
    drivers = [name for name in cells if name.startswith("$local_")]
    for name in drivers:
        cell = cells[name]
        inputs = [port for port, bits in cell["connections"].items()
                  if cell["port_directions"].get(port) == "input" and bits and bits[0] not in ("0", "1", "x")]
        if inputs:
            fail(f"local driver {name} reads {', '.join(inputs)}")
    for name, cell in cells.items():
        if cell["type"] == "MULT18X18D" or name in drivers:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and bits and bits[0] in local:
                fail(f"{name}.{port} reads a local multiplier constant")

    print(f"check-local-constants: {multipliers} multipliers, {on_local} inputs on {len(drivers)} local drivers, "
          f"{len(on_shared)} on the shared constant nets", flush=True)
    if on_shared:
        for pin in on_shared[:10]:
            print(f"check-local-constants: {pin} is on a shared constant net", flush=True)
        fail(f"{len(on_shared)} multiplier inputs are on the shared constant nets")


if __name__ == "__main__":
    main()

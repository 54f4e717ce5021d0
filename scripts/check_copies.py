#!/usr/bin/env python3
# Register copy check

import argparse
import collections
import json
import re
import sys

# Registers that drive a copy's own loads and must not be merged into one
COPY = re.compile(r"\.held$")
FLOP = re.compile(r"(.*)_TRELLIS_FF_Q(?:_\d+)?")
APART = ["engine_shell.request_addr", "engine_shell.request_wdata", "engine_shell.request_we"]

# Copies the engine bus needs in every image, by the hierarchy of their register
REQUIRED = [
    r"engine_shell\.g_lane_select\[[0-3]\]\.copy\.held",
    r"engine_shell\.link_select_copy\.held",
    r"engine_shell\.ext_copy\.held",
    r"engine_shell\.engine\.table_copy\.held",
    r"engine_shell\.engine\.code_copy\.held",
    r"play_copy\.held",
    r"readout_copy\.held",
    r"playback\.g_word\[\d+\]\.read_copy\.held",
]

# The network's write token and request, one copy of each for each hidden
# neuron and one for the output layer, in the displaced image
NETWORK_COPIES = [r".*\.g_token_copy\[{}\]\.write_copy", r".*\.g_request_copy\[{}\]\.copy_value",
                  r".*\.g_request_copy\[{}\]\.copy_column"]
NETWORK_GROUPS = 8
# The sorter's serial output, one copy for each group of the network's input
# registers, so that their feature subtractions are not merged
SERIAL_COPIES = [r"engine_shell\.engine\.u_sorter\.g_serial_copies\.g_serial_copy\[{}\]\.copy".format(group)
                 for group in range(4)]

# The mean read address of each layer of each triplet, a copy of six
# flip-flops beside the layer, in both images
MEAN_COPY = re.compile(r"(engine_shell\.engine\.g_fan_triplet\[(\d+)\]\.g_mean_copy\[(\d+)\]\.address)_TRELLIS_FF_Q(?:_\d+)?")
MEAN_LAYERS = 12
MEAN_BITS = 6
# A cell of a triplet lane, in both netlists
LANE = re.compile(r"engine_shell\.engine\.g_triplet\[(\d+)\]\.u_triplet\.g_layer\[(\d+)\]\.g_lane\[(\d)\]\.")

# The engine reset synchronizer's first flop, and the number of final-stage
# copies that it must feed, each a flip-flop of its own. Synthesis and nextpnr
# name the copies and their nets after different loads, so the copies are
# found as the flip-flops that take their data from the first flop.
RESET_FIRST = re.compile(r"engine_reset\.meta_TRELLIS_FF_Q")
RESET_COPIES = 5


def flip_flop_outputs(module):
    # Bits driven by the Q output of a flip-flop
    driven = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for bit in cell["connections"].get("Q", []):
            driven[bit] = name
    return driven


def main():
    parser = argparse.ArgumentParser(description="check that register copies stay apart in a netlist")
    parser.add_argument("netlist", help="synthesized or routed netlist (JSON)")
    parser.add_argument("--image", choices=["prompt", "displaced"], required=True)
    args = parser.parse_args()

    print(f"check-copies: reading {args.netlist}")
    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top") not in (None, "00000000000000000000000000000000")]
    if len(tops) != 1:
        sys.exit(f"check-copies: FAIL expected one top module, found {len(tops)}")
    module = tops[0]
    netnames = module["netnames"]
    driven = flip_flop_outputs(module)

    required = REQUIRED + ([r"engine_shell\.engine\.g_displaced\.network_copy\.held"]
                           + [copy.format(group) for copy in NETWORK_COPIES for group in range(NETWORK_GROUPS)]
                           + SERIAL_COPIES
                           if args.image == "displaced" else [])
    copies = {name: [bit for bit in net["bits"] if isinstance(bit, int)]
              for name, net in netnames.items() if COPY.search(name)}

    # Flip-flops are named after the register they hold, in both netlists
    groups = collections.Counter()
    for cell in driven.values():
        match = FLOP.fullmatch(cell)
        if match:
            groups[match.group(1)] += 1
    problems = []
    for pattern in required:
        if not any(re.fullmatch(pattern, name) for name in groups):
            problems.append(f"no flip-flop of a register copy matches {pattern}")
    for name in APART:
        if groups[name] == 0:
            problems.append(f"{name} has no flip-flop of its own")

    # Six flip-flops for each layer's mean read address in every triplet,
    # three for each lane, each driving only its own layer's mean RAM of
    # that lane. Synthesis can keep a copy's flip-flops and still move their
    # loads to another copy, so the loads are checked, not only the cells.
    loads = collections.defaultdict(set)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].add(name)
    mean = collections.Counter()
    mean_lanes = collections.defaultdict(collections.Counter)
    for bit, cell in driven.items():
        match = MEAN_COPY.fullmatch(cell)
        if not match:
            continue
        triplet, layer = int(match.group(2)), int(match.group(3))
        mean[(triplet, layer)] += 1
        lanes = set()
        for load in loads[bit]:
            place = LANE.match(load)
            if not place or (int(place.group(1)), int(place.group(2))) != (triplet, layer):
                problems.append(f"{cell} drives {load}, outside triplet {triplet} layer {layer}")
            else:
                lanes.add(int(place.group(3)))
        if len(lanes) != 1:
            problems.append(f"{cell} drives the mean RAMs of {len(lanes)} lanes, not one")
        else:
            mean_lanes[(triplet, layer)][lanes.pop()] += 1
    triplets = sorted({int(match.group(1)) for match in
                       (re.match(r"engine_shell\.engine\.g_fan_triplet\[(\d+)\]\.", cell) for cell in driven.values())
                       if match})
    if not triplets:
        problems.append("no flip-flop of the triplet fan-out found")
    for triplet in triplets:
        for layer in range(MEAN_LAYERS):
            if mean[(triplet, layer)] != MEAN_BITS:
                problems.append(f"triplet {triplet} layer {layer}: {mean[(triplet, layer)]} flip-flops "
                                f"of the mean read address copy, not {MEAN_BITS}")
            for lane in range(2):
                if mean_lanes[(triplet, layer)][lane] != MEAN_BITS // 2:
                    problems.append(f"triplet {triplet} layer {layer} lane {lane}: {mean_lanes[(triplet, layer)][lane]} "
                                    f"flip-flops of the copy drive its mean RAM, not {MEAN_BITS // 2}")

    # Every copy bit is a flip-flop of its own
    owner = {}
    for name, bits in sorted(copies.items()):
        for bit in bits:
            if bit not in driven:
                problems.append(f"{name} bit {bit} is not driven by a flip-flop")
            elif bit in owner and owner[bit] != name:
                problems.append(f"{name} shares flip-flop {driven[bit]} with {owner[bit]}")
            else:
                owner[bit] = name
    for name in APART:
        for bit in netnames.get(name, {}).get("bits", []):
            if bit in owner:
                problems.append(f"{name} shares flip-flop {driven.get(bit, '?')} with {owner[bit]}")

    # Each copy of the engine reset synchronizer's final stage is a
    # flip-flop of its own, fed on DI or M by the first flop
    first = [name for name in module["cells"] if RESET_FIRST.fullmatch(name)]
    if len(first) != 1:
        problems.append(f"{len(first)} first flops of the engine reset synchronizer, not 1")
    else:
        first_q = module["cells"][first[0]]["connections"]["Q"][0]
        copies_fed = sorted(name for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_FF"
                            and any(cell["connections"].get(port) == [first_q] for port in ("DI", "M")))
        if len(copies_fed) != RESET_COPIES:
            problems.append(f"the engine reset's first flop feeds {len(copies_fed)} flip-flops, "
                            f"not {RESET_COPIES} copies: {', '.join(copies_fed)}")

    held = {name: count for name, count in groups.items() if COPY.search(name)}
    print(f"check-copies: {len(held)} copies with {sum(held.values())} flip-flops, "
          f"{len(copies)} copy nets by name, {sum(mean.values())} flip-flops of "
          f"{len(triplets)} triplets' mean read addresses, {sum(sum(c.values()) for c in mean_lanes.values())} "
          f"of them driving their own lane's mean RAM")
    for line in problems[:20]:
        print(f"check-copies: {line}")
    if problems:
        sys.exit(f"check-copies: FAIL {len(problems)} problems")
    print("check-copies: every copy has flip-flops of its own")


if __name__ == "__main__":
    main()

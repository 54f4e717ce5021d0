#!/usr/bin/env python3
# Synthesis log and utilization check

import json
import re
import sys

# Warnings that mean the netlist is not the RTL
FATAL = [
    re.compile(r"(?<!No )latch inferred", re.I),
    re.compile(r"multiple conflicting drivers", re.I),
    re.compile(r"is used but has no driver", re.I),
    re.compile(r"Found logic loop", re.I),
    re.compile(r"ABC: execution of command .* failed"),
]


# Best figure of each listed miss of the LUT budget, by image and triplet
# count, as the README's known issues give it: the displaced image with ten
# triplets and the displaced image with eleven, a trial for the next
# release. A change that lowers a figure lowers it here too.
LISTED_MISS = {("displaced", 10): 48459, ("displaced", 11): 50977}


def main():
    log_path, stat_path = sys.argv[1], sys.argv[2]
    with open(log_path) as handle:
        log = handle.read()
    problems = [line for line in log.splitlines() if any(p.search(line) for p in FATAL)]
    for line in problems[:20]:
        print(f"check-synth: {line.strip()}")
    if problems:
        sys.exit(f"check-synth: FAIL {len(problems)} fatal warnings")

    with open(stat_path) as handle:
        stat = json.load(handle)
    design = stat.get("design")
    if not design or "num_cells_by_type" not in design:
        sys.exit("check-synth: FAIL stat has no design cell counts")
    cells = design["num_cells_by_type"]
    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
    print(f"check-synth: LUT4 {cells.get('LUT4', 0)}, CCU2C {cells.get('CCU2C', 0)} "
          f"(about {luts} LUTs), TRELLIS_FF {cells.get('TRELLIS_FF', 0)}, "
          f"TRELLIS_DPR16X4 {cells.get('TRELLIS_DPR16X4', 0)}, DP16KD {cells.get('DP16KD', 0)}, "
          f"MULT18X18D {cells.get('MULT18X18D', 0)}")
    if luts == 0:
        sys.exit("check-synth: FAIL no logic in the netlist")

    # Hold the image to the budget of the requirements, which is given for
    # the displaced image with ten triplets and with eleven. Prompt images
    # are held to the same totals. An image that misses the budget is held
    # to the best figure listed for that miss in the README's known issues
    # instead, so that no change takes the miss further; each such figure is
    # named below with its image and triplet count.
    if len(sys.argv) > 3:
        triplets = int(sys.argv[3])
        image = sys.argv[4] if len(sys.argv) > 4 else None
        lut_budget, ram_budget = (48000, 166) if triplets >= 11 else (45800, 154)
        print(f"check-synth: budget {triplets} triplets: LUTs {luts} of {lut_budget} "
              f"({100.0 * luts / lut_budget:.0f} %), DP16KD {cells.get('DP16KD', 0)} of {ram_budget}, "
              f"MULT18X18D {cells.get('MULT18X18D', 0)} of 100")
        if image is not None:
            if image not in ("prompt", "displaced"):
                sys.exit(f"check-synth: FAIL unknown image {image}")
            limit = LISTED_MISS.get((image, triplets), lut_budget)
            if luts > limit:
                sys.exit(f"check-synth: FAIL {image} with {triplets} triplets takes {luts} LUTs, "
                         f"above its limit of {limit}")
            print(f"check-synth: {image} with {triplets} triplets within its limit of {limit} LUTs")
    print("check-synth: done")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Cell counts of every unit against the budget

import argparse
import json
import re
import sys

# Budget rows of the specification: LUTs, block RAMs, multipliers
BUDGET = {
    "LVDS receive, align, unpack": (5800, 0, 0),
    "Reference-hit and distance prep": (3000, 0, 0),
    "Pattern triplet": (22000, 120, 0),
    "Sort and ghost busting": (3000, 0, 0),
    "pT and impact-parameter network": (4500, 3, 100),
    "Latency buffer, event builder": (2500, 16, 0),
    "Gigabit MAC, readout": (2000, 4, 0),
    "Host bridge, registers, playback": (2200, 11, 0),
    "Output link": (800, 0, 0),
}

# Module name to budget row. A module not listed here fails the check, so a
# new unit is never left out of the count.
UNIT = [
    (r"otf_link_(rx|rx_core|lane|check|crc)$|otf_eye_scan$", "LVDS receive, align, unpack"),
    (r"otf_(refsel|prep)$", "Reference-hit and distance prep"),
    (r"otf_(triplet|pattern_ram|mean_ram)$", "Pattern triplet"),
    (r"otf_(sorter|engine)$", "Sort and ghost busting"),
    (r"otf_network$", "pT and impact-parameter network"),
    (r"otf_(readout|event_builder|readout_ram)$", "Latency buffer, event builder"),
    (r"otf_(mac|mac_rgmii|mdio|readout_reader|readout_fifo_ram)$", "Gigabit MAC, readout"),
    (r"otf_(top|usb_bridge|bus_cdc|engine_shell|playback|monitor|clocks|reset_sync)$",
     "Host bridge, registers, playback"),
    (r"otf_link_(tx|tx_core)$", "Output link"),
]

# Helper modules whose cells count in the row of the unit that instantiates
# them: the kept register copy serves the shell and the engine alike.
SHARED = r"otf_copy$"

PRIMITIVES = {"LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D", "ALU54B",
              "TRELLIS_IO", "DELAYF", "DELAYG", "IDDRX2F", "ODDRX2F", "IDDRX1F", "ODDRX1F",
              "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "PFUMX", "L6MUX21", "DCCA",
              "OSCG", "GSR", "VHI", "VLO", "BB", "IB", "OB", "TRELLIS_RAMW"}


def base_name(module):
    # $paramod$hash\otf_triplet\TRIPLET=3 and $paramod\otf_x\A=1 give otf_triplet, otf_x
    # and otf_bus_cdc$otf_top.bus_cdc, which keeping the hierarchy gives, otf_bus_cdc
    name = module.lstrip("\\")
    if name.startswith("$paramod"):
        parts = name.split("\\")
        name = parts[1] if len(parts) > 1 else name
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", help="stat -json of a synthesis that kept the hierarchy")
    parser.add_argument("--top", default="otf_top")
    args = parser.parse_args()

    try:
        with open(args.units) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"unit-utilization: FAIL cannot read {args.units}: {error}")

    own = {}
    for name, figures in modules.items():
        if "num_cells_by_type" not in figures:
            sys.exit(f"unit-utilization: FAIL module {name} has no cell counts")
        own[name.lstrip("\\")] = figures["num_cells_by_type"]

    def row_of(module, parent_row=None):
        base = base_name(module)
        if re.search(SHARED, base):
            if parent_row is None:
                sys.exit(f"unit-utilization: FAIL shared module {base} is the top")
            return parent_row
        for pattern, row in UNIT:
            if re.search(pattern, base):
                return row
        sys.exit(f"unit-utilization: FAIL module {base} has no budget row")

    totals = {row: {"LUT4": 0, "CCU2C": 0, "TRELLIS_FF": 0, "TRELLIS_DPR16X4": 0,
                    "DP16KD": 0, "MULT18X18D": 0} for row in BUDGET}
    count = {}

    # Walk the instance tree from the top, adding each module's own cells
    def walk(module, copies, parent_row=None):
        row = row_of(module, parent_row)
        count[module] = count.get(module, 0) + copies
        for cell, number in own[module].items():
            child = cell.lstrip("\\")
            if child in own:
                walk(child, copies * number, row)
            elif cell in totals[row]:
                totals[row][cell] += copies * number
            elif cell not in PRIMITIVES and not cell.startswith("$"):
                sys.exit(f"unit-utilization: FAIL unknown cell type {cell} in {module}")

    top = next((name for name in own if base_name(name) == args.top), None)
    if top is None:
        sys.exit(f"unit-utilization: FAIL no module {args.top}")
    walk(top, 1)

    print("| Unit | LUT4 | CCU2C | LUTs (LUT4 + 2 CCU2C) | budget | DPR16X4 | FF | DP16KD | budget | MULT18X18D | budget |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    grand = [0, 0, 0, 0, 0, 0]
    for row, (lut_budget, ram_budget, mult_budget) in BUDGET.items():
        cells = totals[row]
        luts = cells["LUT4"] + 2 * cells["CCU2C"]
        print(f"| {row} | {cells['LUT4']} | {cells['CCU2C']} | {luts} | {lut_budget} | {cells['TRELLIS_DPR16X4']} | "
              f"{cells['TRELLIS_FF']} | {cells['DP16KD']} | {ram_budget} | {cells['MULT18X18D']} | {mult_budget} |")
        for k, value in enumerate((cells["LUT4"], cells["CCU2C"], luts, cells["TRELLIS_DPR16X4"],
                                   cells["TRELLIS_FF"], cells["DP16KD"])):
            grand[k] += value
    print(f"| Total | {grand[0]} | {grand[1]} | {grand[2]} | {sum(b[0] for b in BUDGET.values())} | {grand[3]} | "
          f"{grand[4]} | {grand[5]} | {sum(b[1] for b in BUDGET.values())} | | |")
    print("unit-utilization: done")


if __name__ == "__main__":
    main()

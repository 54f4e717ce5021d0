# Floorplan of the track finder

import collections
import os
import re

# Rows of block RAM and multiplier sites on the LFE5U-85F
RAM_ROWS = (22, 46, 70, 82)
DSP_ROWS = (10, 34, 58)

# Pattern RAM slots by triplet count: RAM row and the columns of its sites.
# Triplets 0-3 take row 46, 4-7 row 70 and the rest row 82, which follows
# the engine's fan-out groups of four.
SLOTS = {
    10: [(46, 2, 31), (46, 32, 61), (46, 62, 92), (46, 93, 124),
         (70, 2, 31), (70, 32, 61), (70, 62, 92), (70, 93, 124),
         (82, 2, 61), (82, 62, 124)],
    11: [(46, 2, 31), (46, 32, 61), (46, 62, 92), (46, 93, 124),
         (70, 2, 31), (70, 32, 61), (70, 62, 92), (70, 93, 124),
         (82, 2, 41), (82, 42, 83), (82, 84, 124)],
}
SHELL_RAMS = (22, 2, 124)
SHELL = re.compile(r"(readout|playback|mac)\.")

# Logic regions of the shell: (name, units, first column, first row, last
# column, last row). The shell's units sit in the rows above the first
# triplet row, which in the displaced image they share with the network's
# first DSP row; the output link sits in a strip on the right edge beside its
# pads. The engine shell, the reset synchronizers and the clock logic are
# left to the placer, because they reach into every region.
LOGIC_REGIONS = (
    ("shell logic", re.compile(r"(link\[\d\]|readout|playback|mac|monitor|bridge|bus_cdc|osc_bus_cdc)\."),
     1, 1, 125, 39),
    ("output link logic", re.compile(r"out_link\."), 110, 36, 125, 90),
)
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
TRIPLET = re.compile(r"engine_shell\.engine\.g_triplet\[(\d+)\]\.")

print("floorplan: reading the device", flush=True)

# Pack first when run on its own with --run
unpacked = False
for name, cell in ctx.cells:
    if cell.type == "LUT4":
        unpacked = True
        break
if unpacked:
    ctx.pack()

# Find the RAM sites and check the RAM and DSP rows
ram_sites = collections.defaultdict(list)
dsp_rows = set()
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if kind == "DP16KD":
        ram_sites[location.y].append((location.x, bel))
    elif kind == "MULT18X18D":
        dsp_rows.add(location.y)
if tuple(sorted(ram_sites)) != RAM_ROWS or tuple(sorted(dsp_rows)) != DSP_ROWS:
    raise RuntimeError(f"floorplan: RAM rows {sorted(ram_sites)} and DSP rows {sorted(dsp_rows)} "
                       f"are not those of the LFE5U-85F")

# Sort the block RAMs by owner
owners = collections.defaultdict(list)
for name, cell in ctx.cells:
    if cell.type != "DP16KD" or cell.bel is not None:
        continue
    match = TRIPLET.match(name)
    if match:
        owners[f"triplet {int(match.group(1))}"].append(name)
    elif SHELL.match(name):
        owners["shell"].append(name)
    else:
        owners["other"].append(name)
print(f"floorplan: {len(owners['other'])} other block RAMs left to the placer", flush=True)
count = len([owner for owner in owners if owner.startswith("triplet ")])
if count not in SLOTS or any(f"triplet {t}" not in owners for t in range(count)):
    raise RuntimeError(f"floorplan: no RAM slots for {count} triplets")

# Create one region of RAM sites for each triplet and one for the shell
spans = {f"triplet {t}": span for t, span in enumerate(SLOTS[count])}
spans["shell"] = SHELL_RAMS
print("floorplan: region | RAM row | columns | RAMs | sites", flush=True)
for region, (row, first, last) in spans.items():
    sites = [bel for x, bel in ram_sites[row] if first <= x <= last]
    cells = owners.get(region, [])
    print(f"floorplan: {region} | {row} | {first}-{last} | {len(cells)} | {len(sites)}", flush=True)
    if not cells or len(cells) > len(sites):
        raise RuntimeError(f"floorplan: {len(cells)} block RAMs for the {len(sites)} sites of {region}")
    ctx.createRectangularRegion(region, first, row, last, row)
    for name in cells:
        ctx.constrainCellToRegion(name, region)


def constrain_logic(region, x0, y0, x1, y1, selected):
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    count = 0
    for name, cell in ctx.cells:
        if cell.type in LOGIC_TYPES and cell.bel is None and selected(name):
            ctx.constrainCellToRegion(name, region)
            # nextpnr's Python bindings do not show a cell's region, so the
            # far-cell pull after placement reads it from this attribute
            cell.setAttr("OTF_REGION", f"{x0} {y0} {x1} {y1}")
            count += 1
    print(f"floorplan: {region} | {x0}-{x1} | {y0}-{y1} | {count}", flush=True)
    if count == 0:
        raise RuntimeError(f"floorplan: no cells for {region}")


# Keep the shell's logic in its regions when LOGIC_REGIONS is 1 (make pnr
# LOGIC_REGIONS=1); see the floorplan guide for the runs with and without
logic_regions = os.environ.get("LOGIC_REGIONS", "0")
if logic_regions not in ("0", "1"):
    raise RuntimeError(f"floorplan: LOGIC_REGIONS is {logic_regions!r}, not 0 or 1")
print(f"floorplan: logic regions {'on' if logic_regions == '1' else 'off'}", flush=True)
if logic_regions == "1":
    print("floorplan: logic region | columns | rows | cells", flush=True)
for region, units, x0, y0, x1, y1 in LOGIC_REGIONS if logic_regions == "1" else ():
    constrain_logic(region, x0, y0, x1, y1, units.match)

# Keep the convergence tree above its first level, and the register that
# holds the root for the sorter, around the middle of the triplet rows, in
# the image without the network. The static placer otherwise puts the whole
# tree beside the sorter, which the output stage pulls to the right edge in
# that image, and the first hop from a triplet on the left then crosses the
# die. In the displaced image the network's multipliers hold the sorter and
# the tree in the middle, so the region is left out there (see the floorplan
# guide).
CONVERGENCE = re.compile(r"engine_shell\.engine\.(g_tree\[(\d+)\]\.|root_previous)")


def in_convergence(name):
    match = CONVERGENCE.match(name)
    return match is not None and (match.group(2) is None or int(match.group(2)) >= 2)


multipliers = 0
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        multipliers += 1
if multipliers:
    print(f"floorplan: convergence tree left free beside the network's {multipliers} multipliers", flush=True)
else:
    constrain_logic("convergence tree", 30, 20, 80, 80, in_convergence)
print("floorplan: done", flush=True)

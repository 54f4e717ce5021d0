# Far cells after placement

# nextpnr runs this file after placement (--pre-route). The static placer's
# final legaliser drops a cell wherever it finds a legal slot once the slots
# near its logic are taken, and the annealer after it does not bring every
# such cell back: an entry register of a triplet landed 6.5 ns of routing
# from its adder, and an eye-scan tap register 114 tiles from its link. This
# script moves each lone flip-flop and LUT whose nearest connected cell is
# further than FAR tiles away to the nearest legal free slot around the
# median of its connected cells. A flip-flop paired with the LUT on its DI,
# a carry chain, a distributed RAM and any cell that a pre-place script fixed
# stay where they are.
import re
import statistics
import sys
import time

sys.path.insert(0, "flow")
from place_util import logic_slots, paired_cells, param  # noqa: E402

FAR = 12
# A flip-flop with a reset of its own can only share a tile whose other
# flip-flops take the same reset net and clock, and in the engine's dense
# area the nearest such tile was 26 tiles from a network bias register's
# loads on displaced seed 1 of release run AS, which the legaliser had put
# 120 tiles away. The search reaches that far.
SEARCH = 40
FANOUT = 16
CONTROLS = {"CLK", "LSR", "CE", "WCK", "WRE"}

started = time.time()
SLICE_BEL = re.compile(r"X(\d+)/Y(\d+)/SLICE([A-D])\.(FF|K)([01])")


def attribute(cell, name):
    for key, value in cell.attrs:
        if key == name:
            return str(value)
    return None


def place(cell):
    if cell.bel is None:
        return None
    location = ctx.getBelLocation(cell.bel)  # noqa: F821
    return (location.x, location.y)


paired = paired_cells(ctx)  # noqa: F821


def movable(name, cell):
    # A cell that a pre-place script fixed (the shell lock, the crossing
    # sites) is bound by the placer at user strength; its BEL attribute is
    # gone by now, so it is known by that strength alone
    if name in paired or cell.bel is None or cell.belStrength not in (STRENGTH_WEAK, STRENGTH_STRONG):  # noqa: F821
        return False
    if cell.type == "TRELLIS_FF":
        return True
    return cell.type == "TRELLIS_COMB" and param(cell, "MODE") in ("", "LOGIC")


# Gather each net's driver and readers from the cells' ports, because the
# bindings cannot iterate the user list of some nets
drivers, readers = {}, {}
for name, cell in ctx.cells:  # noqa: F821
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        driver = net.driver
        if driver.cell is not None and driver.cell.name == name and driver.port == port_name:
            drivers[net.name] = cell
        else:
            readers.setdefault(net.name, []).append((port_name, cell))


def neighbours(cell):
    points = []
    for port_name, port in cell.ports:
        net = port.net
        if port_name in CONTROLS or net is None or len(readers.get(net.name, [])) > FANOUT:
            continue
        others = [drivers[net.name]] if net.name in drivers else []
        others += [user for user_port, user in readers.get(net.name, []) if user_port not in CONTROLS]
        points.extend(place(other) for other in others if other.name != cell.name)
    return [point for point in points if point is not None]


# tiles by distance from the origin, nearest first
offsets = sorted(((dx, dy) for dx in range(-SEARCH, SEARCH + 1) for dy in range(-SEARCH, SEARCH + 1)
                  if abs(dx) + abs(dy) <= SEARCH), key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))

# list the far cells, furthest first
far = []
for name, cell in ctx.cells:  # noqa: F821
    if not movable(name, cell):
        continue
    points = neighbours(cell)
    if not points:
        continue
    x, y = place(cell)
    nearest = min(abs(px - x) + abs(py - y) for px, py in points)
    if nearest > FAR:
        far.append((nearest, name, cell, points))
far.sort(key=lambda entry: (-entry[0], entry[1]))
print(f"pull-far-cells: {len(far)} lone cells more than {FAR} tiles from their nearest connected cell", flush=True)


# the slots of every logic tile
tile_slots = logic_slots(ctx)  # noqa: F821


def slots(cell, x, y):
    # a cell of a logic region (flow/floorplan.py) stays inside it
    region = attribute(cell, "OTF_REGION")
    if region is not None:
        x0, y0, x1, y1 = (int(field) for field in region.split())
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            return []
    return tile_slots.get((cell.type, x, y), [])


# move each to the nearest legal free slot around the median of its neighbours
moved, stuck, before_total, after_total = 0, 0, 0, 0
for nearest, name, cell, points in far:
    target = (round(statistics.median(px for px, _ in points)), round(statistics.median(py for _, py in points)))
    old_bel = cell.bel
    strength = cell.belStrength
    new_nearest = None
    for dx, dy in offsets:
        x, y = target[0] + dx, target[1] + dy
        distance = min(abs(px - x) + abs(py - y) for px, py in points)
        if distance >= nearest:
            continue
        for bel in slots(cell, x, y):
            if not ctx.checkBelAvail(bel):  # noqa: F821
                continue
            ctx.unbindBel(old_bel)  # noqa: F821
            ctx.bindBel(bel, cell, strength)  # noqa: F821
            if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):  # noqa: F821
                new_nearest = distance
                break
            ctx.unbindBel(bel)  # noqa: F821
            ctx.bindBel(old_bel, cell, strength)  # noqa: F821
        if new_nearest is not None:
            break
    before_total += nearest
    if new_nearest is None:
        stuck += 1
        after_total += nearest
    else:
        moved += 1
        after_total += new_nearest
    if len(far) <= 20 or moved + stuck <= 10:
        print(f"pull-far-cells: {name} {nearest} -> {new_nearest if new_nearest is not None else nearest} tiles",
              flush=True)

print(f"pull-far-cells: {moved} moved, {stuck} left with no nearer legal slot, nearest connected cell "
      f"{before_total} tiles in total before and {after_total} after, {time.time() - started:.1f} s", flush=True)

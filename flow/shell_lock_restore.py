# Shell placement lock: put back locked cells that the placer moved

# nextpnr runs this file after placement (--pre-route), before the far-cell
# pull and the local constant drivers, whenever a lock is in use. The static
# placer's final legaliser, once it has searched a cell's surroundings for
# long enough, may take the BEL of any cell that is not in a cluster, locked
# or not, and then legalises the displaced cell again near its old place. In
# release run V every seed had 62 to 69 locked flip-flops off their BEL this
# way, all of them lone flip-flops fed on M (synchronizer bits and the like).
# This script binds every locked cell to its BEL again. A cell that took such
# a BEL, or a flip-flop of the same slice or tile whose clock, enable or reset
# now clashes, moves to the nearest legal free slot of its kind. A flip-flop
# paired with the LUT on its DI is never moved, and a locked cell that cannot
# be put back stops the run, so that the lock check after routing never sees
# a moved cell that this script left.
import os
import re
import sys
import time

sys.path.insert(0, "flow")
from place_util import logic_slots, paired_cells, read_lock  # noqa: E402

SEARCH = 20

started = time.time()
path = os.environ.get("SHELL_LOCK", "constraints/shell_lock.txt")
present, locked, _, _ = read_lock(ctx, path, "shell-lock-restore")  # noqa: F821
lock = {name: bel for name, (_, bel) in locked.items()}

paired = paired_cells(ctx)  # noqa: F821

moved = [(name, bel) for name, bel in sorted(lock.items())
         if present[name].bel is None or str(present[name].bel) != bel]
print(f"shell-lock-restore: {len(moved)} of {len(lock)} locked cells are off their BEL after placement", flush=True)

# The slots of every logic tile, for the cells that have to make room
tile_slots = logic_slots(ctx)  # noqa: F821
offsets = sorted(((dx, dy) for dx in range(-SEARCH, SEARCH + 1) for dy in range(-SEARCH, SEARCH + 1)
                  if abs(dx) + abs(dy) <= SEARCH), key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))

SLICE_FF = re.compile(r"(X\d+/Y\d+/SLICE[A-D])\.FF([01])")

# Take every moved cell off the die first, so that locked cells that swapped
# places can all go back
for name, bel in moved:
    cell = present[name]
    if cell.bel is not None:
        ctx.unbindBel(cell.bel)  # noqa: F821

evicted, failures = [], []


def evict(cell):
    location = ctx.getBelLocation(cell.bel)  # noqa: F821
    evicted.append((cell, location, cell.belStrength))
    ctx.unbindBel(cell.bel)  # noqa: F821


for name, bel in moved:
    cell = present[name]
    occupant = ctx.getBoundBelCell(bel)  # noqa: F821
    if occupant is not None:
        if occupant.name in lock or occupant.name in paired or occupant.type != cell.type:
            failures.append(f"{name}: its BEL {bel} holds {occupant.name}, which cannot move")
            continue
        evict(occupant)
    ctx.bindBel(bel, cell, STRENGTH_USER)  # noqa: F821
    if ctx.isBelLocationValid(bel, False):  # noqa: F821
        continue
    # A flip-flop of the same slice or tile may carry another clock, enable
    # or reset: move such flip-flops aside, the slice mate first, until the
    # tile is legal again
    match = SLICE_FF.fullmatch(bel)
    mates = []
    if match:
        tile = match.group(1).rsplit("/", 1)[0]
        mates = [f"{match.group(1)}.FF{1 - int(match.group(2))}"]
        mates += [f"{tile}/SLICE{slice_name}.FF{half}" for slice_name in "ABCD" for half in (0, 1)]
    for mate_bel in mates:
        if ctx.isBelLocationValid(bel, False):  # noqa: F821
            break
        mate = ctx.getBoundBelCell(mate_bel)  # noqa: F821
        if mate is not None and mate.name not in lock and mate.name not in paired:
            evict(mate)
    if not ctx.isBelLocationValid(bel, False):  # noqa: F821
        failures.append(f"{name}: its slice at {bel} stays illegal")

# Give each evicted cell the nearest legal free slot of its kind
stuck = []
for cell, location, strength in evicted:
    placed = False
    for dx, dy in offsets:
        for bel in tile_slots.get((cell.type, location.x + dx, location.y + dy), []):
            if not ctx.checkBelAvail(bel):  # noqa: F821
                continue
            ctx.bindBel(bel, cell, strength)  # noqa: F821
            if ctx.isBelLocationValid(bel, False):  # noqa: F821
                placed = True
                break
            ctx.unbindBel(bel)  # noqa: F821
        if placed:
            break
    if not placed:
        stuck.append(cell.name)

for message in failures[:10]:
    print(f"shell-lock-restore: {message}", flush=True)
for name in stuck[:10]:
    print(f"shell-lock-restore: no legal free slot within {SEARCH} tiles for {name}", flush=True)
if failures or stuck:
    raise SystemExit(f"shell-lock-restore: {len(failures)} locked cells not put back, "
                     f"{len(stuck)} displaced cells without a slot")
print(f"shell-lock-restore: {len(moved)} locked cells put back, {len(evicted)} other cells moved aside, "
      f"{time.time() - started:.1f} s", flush=True)

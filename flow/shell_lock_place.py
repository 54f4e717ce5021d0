# Shell placement lock loader

# nextpnr runs this file before placement (--pre-place), beside any floorplan
# script. The lock is named by SHELL_LOCK.
#
# The packer has already grouped cells into clusters that move together: a
# carry chain under a feed-in cell that the packer names by a running count,
# a flip-flop with the LUT that drives its DI, and a distributed RAM with its
# write port. nextpnr 0.11.1 stops (an assertion, an unplaced cell or an
# out-of-range lookup, depending on the placer) when only part of a cluster
# has a BEL. So a cluster gets a BEL on every member, the chain's feed-in
# cells included, or on none.
import os
import re
import sys
import time

sys.path.insert(0, "flow")
from place_util import param, read_lock  # noqa: E402

started = time.time()
path = os.environ.get("SHELL_LOCK", "constraints/shell_lock.txt")
print(f"shell-lock: loading {path}", flush=True)
present, lock, absent, twice = read_lock(ctx, path, "shell-lock")  # noqa: F821

def is_carry(cell):
    return cell.type == "TRELLIS_COMB" and param(cell, "MODE") == "CCU2"


def carry_next(cell):
    net = cell.ports["FCO"].net if "FCO" in cell.ports else None
    if net is None:
        return None
    for user in net.users:
        if user.port == "FCI" and is_carry(user.cell):
            return user.cell
    return None


def carry_previous(cell):
    net = cell.ports["FCI"].net if "FCI" in cell.ports else None
    if net is None or net.driver.cell is None or not is_carry(net.driver.cell):
        return None
    return net.driver.cell


BEL = re.compile(r"X(\d+)/Y(\d+)/SLICE([A-D])\.K([01])")


def chain_bel(root_bel, index):
    # Carry chains run from SLICEA.K0 through SLICED.K1 and on into the next column
    x, y = root_bel
    return f"X{x + index // 8}/Y{y}/SLICE{'ABCD'[index % 8 // 2]}.K{index % 2}"


# Gather the clusters: carry chains, distributed RAMs and flip-flops paired
# with the LUT on their DI
owner = {}


def join(first, second):
    while owner.get(first, first) != first:
        first = owner[first]
    while owner.get(second, second) != second:
        second = owner[second]
    owner[second] = first


def find(name):
    while owner.get(name, name) != name:
        name = owner[name]
    return name


chains = {}
for name, cell in present.items():
    if is_carry(cell) and carry_previous(cell) is None:
        members = [cell]
        while carry_next(members[-1]) is not None:
            members.append(carry_next(members[-1]))
        chains[name] = [member.name for member in members]
        for member in members[1:]:
            join(name, member.name)
    match = re.fullmatch(r"(.*)\$(DPRAM_COMB[0-3]|RAMW_BLOCK[01]|RAMW_SLICE)", name)
    if match:
        join(match[1] + "$DPRAM_COMB0", name)
    if cell.type == "TRELLIS_FF" and param(cell, "SD") == "1":
        net = cell.ports["DI"].net
        if net is not None and net.driver.cell is not None:
            join(net.driver.cell.name, name)
clusters = {}
for name in present:
    clusters.setdefault(find(name), []).append(name)


def cluster_bels(members):
    # Give every member its BEL, or say why the cluster cannot be locked
    wanted = {}
    for root in (member for member in members if member in chains):
        order = chains[root]
        locked = [(index, member) for index, member in enumerate(order) if member in lock]
        if not locked:
            return None, "a carry chain with no locked cell"
        index, first = locked[0]
        match = BEL.fullmatch(lock[first][1])
        if match is None or index % 8 != "ABCD".index(match[3]) * 2 + int(match[4]):
            return None, f"{first} is not locked at its place in a carry chain"
        place = (int(match[1]) - index // 8, int(match[2]))
        for position, member in enumerate(order):
            wanted[member] = chain_bel(place, position)
    for member in members:
        if member not in lock and member not in wanted:
            return None, f"{member} is not locked"
        if member in lock and wanted.setdefault(member, lock[member][1]) != lock[member][1]:
            return None, f"{member} is locked away from its carry chain"
    for member in members:
        if present[member].type == "TRELLIS_FF" and param(present[member], "SD") == "1":
            net = present[member].ports["DI"].net
            partner = wanted.get(net.driver.cell.name, "") if net is not None and net.driver.cell else ""
            if wanted[member] != re.sub(r"\.K([01])$", r".FF\1", partner):
                return None, f"{member} is locked away from the LUT that drives it"
    tiles = {bel.rsplit("/", 1)[0] for member, bel in wanted.items() if "$DPRAM_COMB" in member or "$RAMW_" in member}
    if len(tiles) > 1:
        return None, "a distributed RAM is locked across tiles"
    return wanted, None


# Give each cluster that the lock covers a BEL on every member
bels, skipped = {}, []
for members in clusters.values():
    if not any(member in lock for member in members):
        continue
    wanted, reason = cluster_bels(members) if len(members) > 1 else ({members[0]: lock[members[0]][1]}, None)
    if reason:
        skipped.append(f"cluster of {len(members)} cells left free: {reason}")
    else:
        bels.update(wanted)

# Try the locked places on the device. A slice can be legal in the image the
# lock came from and not in this one, where cells of one name carry other
# enables or resets, so free every cluster in a tile that fails nextpnr's
# own check, and try again.
illegal = 0
for attempt in range(8):
    tried, failed = [], set()
    for name, bel in sorted(bels.items()):
        cell = present[name]
        if cell.bel is not None:
            continue
        if not ctx.checkBelAvail(bel):  # noqa: F821
            failed.add(bel.rsplit("/", 1)[0])
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)  # noqa: F821
        tried.append(bel)
    for bel in tried:
        if not ctx.isBelLocationValid(bel, False):  # noqa: F821
            failed.add(bel.rsplit("/", 1)[0])
    for bel in tried:
        ctx.unbindBel(bel)  # noqa: F821
    if not failed:
        break
    for root in {find(name) for name, bel in bels.items() if bel.rsplit("/", 1)[0] in failed}:
        for member in clusters[root]:
            bels.pop(member, None)
        illegal += 1
if failed:
    raise SystemExit(f"shell-lock: {len(failed)} tiles still illegal after {attempt + 1} attempts")

# Check the kind of every locked cell
retyped, bound = [], []
for name, (kind, bel) in lock.items():
    if present[name].type != kind:
        retyped.append(f"{name} is {present[name].type}, locked as {kind}")

# Leave alone any cell that the packer has already placed
for name, bel in sorted(bels.items()):
    cell = present[name]
    if cell.bel is not None:
        if str(cell.bel) != bel:
            bound.append(f"{name} is already at {cell.bel}, locked at {bel}")
        continue
    cell.setAttr("BEL", bel)

for message in (retyped + bound + skipped)[:10]:
    print(f"shell-lock: {message}", flush=True)
if retyped or bound:
    raise SystemExit(f"shell-lock: {len(retyped)} locked cells of another kind, {len(bound)} placed elsewhere")
print(f"shell-lock: {len(bels)} cells given their BEL, {len(lock)} locked cells present, {absent} absent, "
      f"{twice} found twice, {len(skipped)} clusters left free as incomplete, {illegal} as illegal here, "
      f"{time.time() - started:.1f} s", flush=True)

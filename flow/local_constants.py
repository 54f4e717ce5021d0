# Local constants for the multipliers

# nextpnr ties a constant on a multiplier's clock enable, reset, sign or
# source input by routing it from the one packer LUT of that constant, which
# also drives every other constant input of the design. The four MULT18 of a
# DSP block reach their CE0 and RST0 through one shared control wire, so the
# router ends up searching from that LUT across the die for each of them in
# turn. This script runs before routing and gives every DSP block a ground
# and a supply LUT of its own in the nearest free slot, then moves the
# block's constant inputs onto them.
import collections
import re

GROUND = "$PACKER_GND_NET"
SUPPLY = "$PACKER_VCC_NET"
DSP_TYPES = ("MULT18X18D", "ALU54B")

# A site's BEL z is also its column within the nine-column DSP block, and
# the block's CE0 and RST0 enter at its fourth column
CONTROL_COLUMN = 3
SEARCH = 12

# gather the constant inputs of each DSP block
groups = collections.defaultdict(list)
for name, cell in ctx.cells:  # noqa: F821
    if cell.type not in DSP_TYPES or cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)  # noqa: F821
    origin = location.x - location.z
    for port_name, port in cell.ports:
        if port.net is not None and port.net.name in (GROUND, SUPPLY):
            groups[(port.net.name, origin, location.y)].append((name, port_name))
print(f"local-constants: {sum(len(pins) for pins in groups.values())} constant DSP inputs "
      f"in {len(groups)} groups", flush=True)

# index the LUT sites with the flip-flop of the same slice half
SITE = re.compile(r"(X\d+/Y\d+/SLICE[A-D])\.K([01])$")
lut_sites = collections.defaultdict(list)
for bel in ctx.getBels():  # noqa: F821
    match = SITE.match(bel)
    if match and ctx.getBelType(bel) == "TRELLIS_COMB":  # noqa: F821
        location = ctx.getBelLocation(bel)  # noqa: F821
        lut_sites[(location.x, location.y)].append((bel, match.group(1), match.group(2)))

offsets = sorted(((dx, dy) for dx in range(-SEARCH, SEARCH + 1) for dy in range(-SEARCH, SEARCH + 1)),
                 key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset))
strength = ctx.cells["$PACKER_GND"].belStrength  # noqa: F821


def mode(bel):
    cell = ctx.getBoundBelCell(bel)  # noqa: F821
    if cell is None:
        return None
    for key, value in cell.params:
        if key == "MODE":
            return str(value).strip()
    return "LOGIC"


# A new cell has no packer data until the router setup fills it in, so the
# validity check cannot be used here. Take a free LUT whose flip-flop is
# free too, beside a plain LUT or nothing, and away from a RAM write port.
def usable(bel, slice_name, half):
    if not ctx.checkBelAvail(bel) or not ctx.checkBelAvail(f"{slice_name}.FF{half}"):  # noqa: F821
        return False
    if mode(f"{slice_name}.K{1 - int(half)}") not in (None, "LOGIC"):
        return False
    tile = slice_name.rsplit("/", 1)[0]
    return not (slice_name.endswith("SLICEC") and not ctx.checkBelAvail(f"{tile}/SLICEC.RAMW"))  # noqa: F821


def place_driver(cell, x, y):
    for dx, dy in offsets:
        for bel, slice_name, half in lut_sites.get((x + dx, y + dy), []):
            if usable(bel, slice_name, half):
                ctx.bindBel(bel, cell, strength)  # noqa: F821
                return bel
    return None


# create one driver per constant and block, then move the inputs onto it
moved = 0
for (constant, origin, y), pins in sorted(groups.items()):
    value = "1" if constant == SUPPLY else "0"
    label = "vcc" if constant == SUPPLY else "gnd"
    cell_name = f"$local_{label}_x{origin}_y{y}"
    net_name = f"$local_{label}_net_x{origin}_y{y}"
    cell = ctx.createCell(cell_name, "TRELLIS_COMB")  # noqa: F821
    for port_name in ("A", "B", "C", "D"):
        cell.addInput(port_name)
    cell.addOutput("F")
    cell.setParam("INITVAL", value * 16)
    bel = place_driver(cell, origin + CONTROL_COLUMN, y)
    if bel is None:
        raise RuntimeError(f"local-constants: no free LUT site near X{origin}/Y{y}")
    ctx.createNet(net_name)  # noqa: F821
    ctx.connectPort(net_name, cell_name, "F")  # noqa: F821
    for dsp_name, port_name in pins:
        ctx.disconnectPort(dsp_name, port_name)  # noqa: F821
        ctx.connectPort(net_name, dsp_name, port_name)  # noqa: F821
        moved += 1
    print(f"local-constants: {cell_name} at {bel} drives {len(pins)} inputs", flush=True)

print(f"local-constants: {moved} inputs moved onto {len(groups)} local drivers", flush=True)

# Helpers shared by the scripts that nextpnr runs after placement
#
# The scripts import this file from the flow folder, with nextpnr's context
# passed in, because nextpnr gives each script its own globals.


def param(cell, name):
    for key, value in cell.params:
        if key == name:
            return str(value).strip()
    return ""


def paired_cells(ctx):
    # The flip-flops that take DI from a LUT, which the packer pairs with it,
    # and those LUTs
    paired = set()
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and param(cell, "SD") == "1" and "DI" in cell.ports:
            net = cell.ports["DI"].net
            paired.add(name)
            if net is not None and net.driver.cell is not None:
                paired.add(net.driver.cell.name)
    return paired


def logic_slots(ctx):
    # The flip-flop and LUT BELs of every logic tile, by kind and tile
    slots = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in ("TRELLIS_FF", "TRELLIS_COMB"):
            location = ctx.getBelLocation(bel)
            slots.setdefault((kind, location.x, location.y), []).append(bel)
    return slots


def read_lock(ctx, path, tag):
    # The cells of a shell lock in this design: every cell by name, and each
    # locked cell found with its type and BEL, a flip-flop by the register
    # bit that it drives. Also the counts of locked cells absent and found twice.
    with open(path) as handle:
        lines = [line.split("\t") for line in handle.read().splitlines() if line and not line.startswith("#")]
    if not lines or any(len(fields) != 4 for fields in lines):
        raise SystemExit(f"{tag}: {path} is not a list of cell, type, BEL and unit")
    present, drivers = {}, {}
    for name, cell in ctx.cells:
        present[name] = cell
        if cell.type == "TRELLIS_FF" and "Q" in cell.ports and cell.ports["Q"].net is not None:
            drivers["@" + cell.ports["Q"].net.name] = name
    lock, absent, twice = {}, 0, 0
    for key, kind, bel, _ in lines:
        name = drivers.get(key) if key.startswith("@") else key
        if name not in present:
            absent += 1
        elif name in lock:
            twice += 1
        else:
            lock[name] = (kind, bel)
    return present, lock, absent, twice

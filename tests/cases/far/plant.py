# Move one lone flip-flop to the far corner of the die

# The bindings' iterators work in a for statement only
for name, cell in ctx.cells:  # noqa: F821
    if name.startswith("third_TRELLIS_FF_Q"):
        break
old = cell.bel
for bel in ctx.getBels():  # noqa: F821
    location = ctx.getBelLocation(bel)  # noqa: F821
    if ctx.getBelType(bel) != "TRELLIS_FF" or location.x < 110 or location.y < 80 or not ctx.checkBelAvail(bel):  # noqa: F821
        continue
    ctx.unbindBel(old)  # noqa: F821
    ctx.bindBel(bel, cell, STRENGTH_WEAK)  # noqa: F821
    if ctx.isBelLocationValid(bel, False):  # noqa: F821
        print(f"plant: {name} moved from {old} to {bel}", flush=True)
        break
    ctx.unbindBel(bel)  # noqa: F821
    ctx.bindBel(old, cell, STRENGTH_WEAK)  # noqa: F821
else:
    raise SystemExit("plant: no far slot")

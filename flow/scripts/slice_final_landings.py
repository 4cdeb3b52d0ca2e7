# ---------------------------------------------------------------------------
# slice_final_landings.py  IR sources where the top's stacks land
# ---------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit flow/scripts/slice_final_landings.py SLICE_ODB TOP_ODB
# Prints the [power] sources of signoff/tsb_slice.toml: one point on every
# M5 strap of a net at each crossing with an M8 strap of that net, as the
# top's grid lies over its slices. Every slice must see the same crossings.
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


slice_block = load(sys.argv[1])
top_block = load(sys.argv[2])
units = slice_block.getDbUnitsPerMicron()

# M8 strap centres over each slice, relative to its origin
crossings = {}
slices = [inst for inst in top_block.getInsts() if inst.getMaster().getName() == "tsb_slice"]
if len(slices) != 4:
    sys.exit(f"the top holds {len(slices)} slices, not 4")
for name in ("VDD", "VSS"):
    seen = set()
    for inst in slices:
        box = inst.getBBox()
        centres = set()
        for swire in top_block.findNet(name).getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "M8":
                    continue
                centre = (wire.yMin() + wire.yMax()) // 2
                if box.yMin() <= centre <= box.yMax():
                    centres.add(centre - box.yMin())
        seen.add(tuple(sorted(centres)))
    if len(seen) != 1 or not next(iter(seen)):
        sys.exit(f"{name}: the slices see different M8 straps or none")
    crossings[name] = next(iter(seen))

print("[power]")
for name, offsets in crossings.items():
    straps = set()
    for swire in slice_block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M5":
                straps.add(((box.xMin() + box.xMax()) // 2, box.yMin(), box.yMax()))
    if not straps:
        sys.exit(f"{name} has no M5 straps")

    print(f"sources.{name} = [")
    for x, low, high in sorted(straps):
        points = [f'["M5", {x / units:.3f}, {y / units:.3f}]' for y in offsets if low <= y <= high]
        print("  " + ", ".join(points) + ",")
    print("]")

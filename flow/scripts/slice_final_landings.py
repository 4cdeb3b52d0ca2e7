# ---------------------------------------------------------------------------
# slice_final_landings.py  IR sources where the top's stacks land
# ---------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit flow/scripts/slice_final_landings.py ODB
# Prints the [power] sources of signoff/tsb_slice.toml: one point on every
# M5 strap of a net at each crossing with an M8 strap of that net.
import sys

import odb

M8_PITCH = 6.48
FIRST_M8 = {"VDD": 1.62, "VSS": 4.86}

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

print("[power]")
for name, first in FIRST_M8.items():
    straps = set()
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M5":
                straps.add(((box.xMin() + box.xMax()) // 2, box.yMin(), box.yMax()))
    if not straps:
        sys.exit(f"{name} has no M5 straps")

    print(f"sources.{name} = [")
    for x, low, high in sorted(straps):
        points = []
        y = first
        while y * units <= high:
            if y * units >= low:
                points.append(f'["M5", {x / units:.3f}, {y:.2f}]')
            y = round(y + M8_PITCH, 3)
        print("  " + ", ".join(points) + ",")
    print("]")

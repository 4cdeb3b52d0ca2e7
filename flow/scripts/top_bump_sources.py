# ---------------------------------------------------------------------------
# top_bump_sources.py  IR sources of the top under its assumed bumps
# ---------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit flow/scripts/top_bump_sources.py TOP_ODB
# (the Python bindings add a line about a leaked Rect at exit, which is not
# part of the list).
# Prints the [power] sources of signoff/tsb.toml. The specification assumes
# one bump array of 50 um pitch for each rail, offset by 25 um from the other
# rail, each bump 16 um square over the M9 straps. The arrays are centred on
# the die: VDD bumps 12.5 um below and left of the centre, VSS bumps 12.5 um
# above and right, both every 50 um in x and y, and only bumps that lie
# wholly on the die count. Each bump feeds every M9 strap of its rail that it
# covers, at three points 6 um apart along the strap.
import sys

import odb

PITCH = 50.0
OFFSET = 12.5
PAD = 16.0
ALONG = (-6.0, 0.0, 6.0)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / units
height = die.yMax() / units
centre = (width / 2, height / 2)


def lattice(start, limit):
    """Centres of one axis of an array through start, with whole pads."""
    first = start - PITCH * int((start - PAD / 2) // PITCH)
    points = []
    value = first
    while value + PAD / 2 <= limit:
        if value - PAD / 2 >= 0:
            points.append(value)
        value += PITCH
    return points


print("[power]")
for name, sign in (("VDD", -1), ("VSS", 1)):
    straps = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.append(((box.xMin() + box.xMax()) / 2 / units, box.yMin() / units, box.yMax() / units))
    if not straps:
        sys.exit(f"{name} has no M9 straps")

    bumps_x = lattice(centre[0] + sign * OFFSET, width)
    bumps_y = lattice(centre[1] + sign * OFFSET, height)
    points = []
    for bump_y in bumps_y:
        for bump_x in bumps_x:
            covered = [s for s in straps if abs(s[0] - bump_x) <= PAD / 2 and s[1] <= bump_y - PAD / 2 and bump_y + PAD / 2 <= s[2]]
            if not covered:
                sys.exit(f"{name} bump at ({bump_x:.3f}, {bump_y:.3f}) covers no M9 strap")
            for x, _, _ in sorted(covered):
                points.extend(f'["M9", {x:.3f}, {bump_y + step:.3f}]' for step in ALONG)
    print(f"# {name}: {len(bumps_x) * len(bumps_y)} bumps, {len(points)} points")
    print(f"sources.{name} = [")
    for i in range(0, len(points), 6):
        print("  " + ", ".join(points[i:i + 6]) + ",")
    print("]")

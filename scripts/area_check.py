# ---------------------------------------------------------------------------
# area_check.py  Slice utilization, channels and placed counts
# ---------------------------------------------------------------------------
# Run inside OpenROAD, which provides odb:
#   openroad -python -no_splash -exit scripts/area_check.py [--slice-odb DB] [--top-odb DB]
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import fail, failures, finish, note, run, say  # noqa: E402

import odb

# ===========================================================================
# Targets
# ===========================================================================
UTILIZATION    = 53.0
UTIL_MARGIN    = 2.0
CHANNEL_UM     = 12.0
CELLS          = 115000
CELL_MARGIN    = 0.25
SRAM_MASTER    = "fakeregfile_64x64"
SLICE_SRAMS    = 8
TOP_SRAMS      = 9
SRAMS          = 41
SLICE_MASTER   = "tsb_slice"
SLICE_COUNT    = 4
SLICE_ODB      = "build/tsb_slice/results/6_final.odb"
TOP_ODB        = "build/tsb/results/6_final.odb"
REPORT         = "build/checks/area_check.txt"
FILL_TYPES     = ("CORE_SPACER",)
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")



def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def level_counts(block):
    """Placed cells and SRAMs of one level, and what is not placed."""
    counts = {"cells": 0, "physical": 0, "srams": 0, "slices": [], "unplaced": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            counts["unplaced"].append(inst.getName())
            continue
        if master.getName() == SRAM_MASTER:
            counts["srams"] += 1
        elif master.getName() == SLICE_MASTER:
            counts["slices"].append(inst)
        elif master.isBlock():
            continue
        elif master.getType().startswith(PHYSICAL_TYPES):
            counts["physical"] += 1
        else:
            counts["cells"] += 1
    return counts


def channels(slices, dbu):
    """Gaps between facing edges of neighbouring slices, in um."""
    found = []
    for first in slices:
        for second in slices:
            a, b = first.getBBox(), second.getBBox()
            x_overlap = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
            y_overlap = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
            if x_overlap > 0 and b.yMin() >= a.yMin() and first is not second:
                low, high = a.yMax(), b.yMin()
                between = [other for other in slices if other not in (first, second)
                           and min(a.xMax(), other.getBBox().xMax()) > max(a.xMin(), other.getBBox().xMin())
                           and other.getBBox().yMin() >= a.yMin() and other.getBBox().yMax() <= b.yMin()]
                if not between:
                    found.append((first.getName(), second.getName(), "north", (high - low) / dbu))
            elif y_overlap > 0 and b.xMin() >= a.xMin() and first is not second:
                low, high = a.xMax(), b.xMin()
                between = [other for other in slices if other not in (first, second)
                           and min(a.yMax(), other.getBBox().yMax()) > max(a.yMin(), other.getBBox().yMin())
                           and other.getBBox().xMin() >= a.xMin() and other.getBBox().xMax() <= b.xMin()]
                if not between:
                    found.append((first.getName(), second.getName(), "east", (high - low) / dbu))
    return found


def break_design(slice_block, top_block):
    """Plant one fault of each kind in memory, which the check must report."""
    dbu = slice_block.getDbUnitsPerMicron()
    die = slice_block.getDieArea()
    slice_block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + round(die.dx() * 1.2), die.yMax()))

    slices = sorted((inst for inst in top_block.getInsts() if inst.getMaster().getName() == SLICE_MASTER),
                    key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    moved = slices[-1]
    moved.setPlacementStatus("PLACED")
    x, y = moved.getLocation()
    moved.setLocation(x, y + round((CHANNEL_UM + 1.0) * dbu))

    sram = next(inst for inst in top_block.getInsts() if inst.getMaster().getName() == SRAM_MASTER)
    removed = sram.getName()
    odb.dbInst.destroy(sram)

    cells = [inst for inst in slice_block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL_TYPES)]
    unplaced = cells[:len(cells) * 9 // 10]
    for inst in unplaced:
        inst.setPlacementStatus("NONE")
    return ["slice die widened by 20%", f"{moved.getName()} moved {CHANNEL_UM + 1.0} um north",
            f"{removed} removed", f"{len(unplaced)} slice cells unplaced"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-odb", default=SLICE_ODB)
    parser.add_argument("--top-odb", default=TOP_ODB)
    parser.add_argument("--report", default=REPORT)
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="plant faults in memory; the check must then fail")
    args = parser.parse_args()

    say("Inputs")
    missing = [path for path in (args.slice_odb, args.top_odb) if not os.path.isfile(path)]
    for path in missing:
        fail(f"{path} does not exist")
    if missing:
        say(f"{len(failures)} failures")
        return 1
    slice_db, slice_block = read_block(args.slice_odb)
    top_db, top_block = read_block(args.top_odb)
    note(f"tsb_slice: {args.slice_odb}")
    note(f"tsb: {args.top_odb}")
    if args.broken:
        for planted in break_design(slice_block, top_block):
            note(f"--break: {planted}")
    dbu = slice_block.getDbUnitsPerMicron()

    # =======================================================================
    # Slice utilization
    # =======================================================================
    say("Slice utilization")
    die = slice_block.getDieArea()
    used = {"cells": 0, "physical": 0, "macros": 0}
    for inst in slice_block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith(FILL_TYPES):
            continue
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            used["macros"] += area
        elif master.getType().startswith(PHYSICAL_TYPES):
            used["physical"] += area
        else:
            used["cells"] += area
    die_area = die.dx() * die.dy()
    utilization = 100.0 * sum(used.values()) / die_area
    note(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {die_area / dbu ** 2:.1f} um2")
    note(f"cells {used['cells'] / dbu ** 2:.1f} um2, taps and antenna cells {used['physical'] / dbu ** 2:.1f} um2, "
         f"macros {used['macros'] / dbu ** 2:.1f} um2 (fill and decap not counted)")
    note(f"utilization {utilization:.2f}% against {UTILIZATION}% +- {UTIL_MARGIN} points")
    if abs(utilization - UTILIZATION) > UTIL_MARGIN:
        fail(f"slice utilization {utilization:.2f}% is outside {UTILIZATION}% +- {UTIL_MARGIN} points")

    # =======================================================================
    # Channels between slices
    # =======================================================================
    say("Channels between slices")
    top = level_counts(top_block)
    slices = top["slices"]
    if len(slices) != SLICE_COUNT:
        fail(f"the top holds {len(slices)} placed {SLICE_MASTER} instances, not {SLICE_COUNT}")
    master = slices[0].getMaster() if slices else None
    if master is not None and (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        fail(f"the top's {SLICE_MASTER} is {master.getWidth() / dbu:.3f} x {master.getHeight() / dbu:.3f} um, "
             f"the slice database's die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
    gaps = channels(slices, top_block.getDbUnitsPerMicron())
    for south, north, direction, width in sorted(gaps, key=lambda gap: gap[:2]):
        note(f"{south} to {north} ({direction}): {width:.3f} um")
        if width > CHANNEL_UM:
            fail(f"the channel from {south} to {north} is {width:.3f} um, over {CHANNEL_UM} um")
        if width < 0:
            fail(f"{south} and {north} overlap by {-width:.3f} um")
    joined = {name for gap in gaps for name in gap[:2]}
    alone = [inst.getName() for inst in slices if inst.getName() not in joined]
    if alone:
        fail(f"{', '.join(alone)} face no other slice, so no channel was measured")

    # =======================================================================
    # Placed cells and SRAMs
    # =======================================================================
    say("Placed cells and SRAMs")
    part = level_counts(slice_block)
    for level, counts in (("tsb_slice", part), ("tsb", top)):
        note(f"{level}: {counts['cells']} cells, {counts['srams']} SRAMs "
             f"(physical-only cells {counts['physical']} not counted)")
        if counts["unplaced"]:
            fail(f"{level}: {len(counts['unplaced'])} instances are not placed, first {counts['unplaced'][0]}")
    if part["srams"] != SLICE_SRAMS:
        fail(f"the slice holds {part['srams']} SRAMs, not {SLICE_SRAMS}")
    if top["srams"] != TOP_SRAMS:
        fail(f"the top holds {top['srams']} SRAMs of its own, not {TOP_SRAMS}")
    cells = top["cells"] + len(slices) * part["cells"]
    srams = top["srams"] + len(slices) * part["srams"]
    low, high = CELLS * (1 - CELL_MARGIN), CELLS * (1 + CELL_MARGIN)
    note(f"total: {cells} cells, {srams} SRAMs (top plus {len(slices)} x slice)")
    note(f"cells against {CELLS} +- {100 * CELL_MARGIN:.0f}% ({low:.0f} to {high:.0f}): "
         f"{100.0 * (cells - CELLS) / CELLS:+.1f}%")
    if not low <= cells <= high:
        fail(f"{cells} cells are outside {low:.0f} to {high:.0f}")
    if srams != SRAMS:
        fail(f"{srams} SRAMs in all, not {SRAMS}")

    return finish()


if __name__ == "__main__":
    run(main, REPORT)

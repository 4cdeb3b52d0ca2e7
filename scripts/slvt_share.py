# ---------------------------------------------------------------------------
# slvt_share.py  SLVT share of standard cells at both levels
# ---------------------------------------------------------------------------
# Run inside OpenROAD, which provides odb:
#   openroad -python -no_splash -exit scripts/slvt_share.py [--slice-odb DB] [--top-odb DB]
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import fail, failures, finish, note, run, say  # noqa: E402

import odb

# ===========================================================================
# Targets
# ===========================================================================
SLVT_SHARE     = 32.0
SLVT_SUFFIX    = "_SL"
SLICE_MASTER   = "tsb_slice"
SLICE_COUNT    = 4
SLICE_ODB      = "build/tsb_slice/results/6_final.odb"
TOP_ODB        = "build/tsb/results/6_final.odb"
REPORT         = "build/checks/slvt_share.txt"
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
SLVT_LEF       = "asap7sc7p5t_28_SL_1x_220121a.lef"
BREAK_SHARE    = 0.50



def is_physical(master):
    """Fill, decap, tap and antenna cells, which carry no logic."""
    return master.getType().startswith(PHYSICAL_TYPES)


def count_cells(block):
    counts = {"cells": 0, "slvt": 0, "physical": 0, "physical_slvt": 0, "slices": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            counts["slices"] += master.getName() == SLICE_MASTER
            continue
        slvt = master.getName().endswith(SLVT_SUFFIX)
        if is_physical(master):
            counts["physical"] += 1
            counts["physical_slvt"] += slvt
        else:
            counts["cells"] += 1
            counts["slvt"] += slvt
    return counts


def break_level(db, block):
    """Swap a share of the cells to their SLVT twins, which the check must catch."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef = os.path.join(flow_home, "platforms/asap7/lef", SLVT_LEF)
    library = odb.read_lef(db, lef)
    swapped = 0
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
    for inst in cells[:int(BREAK_SHARE * len(cells))]:
        name = inst.getMaster().getName()
        twin = library.findMaster(name.rsplit("_", 1)[0] + SLVT_SUFFIX)
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    return swapped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-odb", default=SLICE_ODB)
    parser.add_argument("--top-odb", default=TOP_ODB)
    parser.add_argument("--report", default=REPORT)
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="swap slice cells to SLVT in memory; the check must then fail")
    args = parser.parse_args()

    say("SLVT share of standard cells")
    note(f"limit {SLVT_SHARE}% at each level and over the top plus {SLICE_COUNT} slices")
    note("counted: every standard cell but fill, decap, tap and antenna cells; macros are not cells")

    levels = {}
    for level, path in (("tsb_slice", args.slice_odb), ("tsb", args.top_odb)):
        if not os.path.isfile(path):
            fail(f"{level}: {path} does not exist")
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        if args.broken and level == "tsb_slice":
            swapped = break_level(db, block)
            note(f"--break: {swapped} slice cells swapped to their SLVT twins in memory")
        counts = count_cells(block)
        levels[level] = counts
        share = 100.0 * counts["slvt"] / max(counts["cells"], 1)
        note(f"{level}: {path}")
        note(f"{level}: {counts['slvt']} SLVT of {counts['cells']} cells, {share:.2f}% "
             f"(physical-only cells {counts['physical']}, of which SLVT {counts['physical_slvt']})")
        if counts["cells"] == 0:
            fail(f"{level}: no standard cells in {path}")
        elif share > SLVT_SHARE:
            fail(f"{level}: SLVT share {share:.2f}% is over {SLVT_SHARE}%")

    if len(levels) == 2:
        slices = levels["tsb"]["slices"]
        if slices != SLICE_COUNT:
            fail(f"the top holds {slices} {SLICE_MASTER} instances, not {SLICE_COUNT}")
        cells = levels["tsb"]["cells"] + slices * levels["tsb_slice"]["cells"]
        slvt = levels["tsb"]["slvt"] + slices * levels["tsb_slice"]["slvt"]
        share = 100.0 * slvt / max(cells, 1)
        note(f"total: {slvt} SLVT of {cells} cells (top plus {slices} x slice), {share:.2f}%")
        if share > SLVT_SHARE:
            fail(f"total SLVT share {share:.2f}% is over {SLVT_SHARE}%")

    return finish()


if __name__ == "__main__":
    run(main, REPORT)

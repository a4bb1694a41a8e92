import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import LEVELS, SHARDS, CheckError, database, main, pin_threads, relative  # noqa: E402

SLVT_LIMIT_PCT = 35.0
UTILIZATION_PCT = (50.0, 54.0)
CHANNEL_LIMIT_UM = 10.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read(path):
    if not path.exists():
        raise CheckError(f"no database {relative(path)}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        raise CheckError(f"could not read {relative(path)}")
    return db.getChip().getBlock()


def logic_cells(block):
    """Standard cells that carry logic: no macros, blocks or physical-only cells."""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]


def slvt_count(block):
    cells = logic_cells(block)
    return sum(inst.getMaster().getName().endswith("_ASAP7_75t_SL") for inst in cells), len(cells)


def utilization_pct(block):
    """Cells, taps and macros over the core, as placed."""
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    return 100.0 * used / (core.dx() * core.dy())


def areas_um2(block):
    """Logic cells, SRAM macros and hardened blocks, in um2, as placed."""
    um2 = block.getDbUnitsPerMicron() ** 2
    totals = {"cells": 0, "macros": 0, "blocks": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um2
        if master.getName().startswith("fakeram_"):
            totals["macros"] += area
        elif master.isBlock():
            totals["blocks"] += area
        elif not master.getName().startswith(PHYSICAL_ONLY):
            totals["cells"] += area
    return totals


def channels(block):
    """Gaps between shard copies that stand one above the other, in um."""
    um = block.getDbUnitsPerMicron()
    boxes = {}
    for name in SHARDS:
        inst = block.findInst(name)
        if inst is None or not inst.getPlacementStatus().startswith(("PLACED", "FIRM", "LOCKED", "FIXED")):
            raise CheckError(f"orchid_top has no placed {name}")
        boxes[name] = inst.getBBox()
    found = []
    for first in SHARDS:
        for second in SHARDS:
            a, b = boxes[first], boxes[second]
            if first >= second or a.xMax() <= b.xMin() or b.xMax() <= a.xMin():
                continue
            lower, upper = (a, b) if a.yMin() < b.yMin() else (b, a)
            names = (first, second) if lower is a else (second, first)
            found.append((names, (upper.yMin() - lower.yMax()) / um))
    if len(found) != 2:
        raise CheckError(f"found {len(found)} stacked shard pairs, not 2")
    return found


def check():
    parser = argparse.ArgumentParser(description="SLVT share, shard utilization and channel widths")
    parser.add_argument("--stage", help="database stage, such as 5_place (default: the latest)")
    parser.add_argument("--shard", help="the shard's database in place of the stage's")
    parser.add_argument("--top", help="the top's database in place of the stage's")
    arguments = parser.parse_args()
    pin_threads()
    paths = {"orchid_shard": arguments.shard, "orchid_top": arguments.top}
    blocks = {}
    for level in LEVELS:
        path = Path(paths[level]) if paths[level] else database(level, arguments.stage)
        print(f"{level}: {relative(path)}")
        blocks[level] = read(path)
    passed = True

    # SLVT SHARE
    counts = {level: slvt_count(blocks[level]) for level in LEVELS}
    shard_slvt, shard_cells = counts["orchid_shard"]
    top_slvt, top_cells = counts["orchid_top"]
    copies = sum(blocks["orchid_top"].findInst(name) is not None for name in SHARDS)
    counts["whole chip"] = (top_slvt + copies * shard_slvt, top_cells + copies * shard_cells)
    shares = {}
    for name, (slvt, cells) in counts.items():
        if cells == 0:
            raise CheckError(f"{name} has no logic cells")
        shares[name] = 100.0 * slvt / cells
        verdict = "pass" if shares[name] <= SLVT_LIMIT_PCT else "fail"
        passed &= verdict == "pass"
        print(f"{verdict}: SLVT {name}: {slvt} of {cells} cells, {shares[name]:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")

    # AREAS
    # Reported for the record only; the specification sets no bound on them.
    for level in LEVELS:
        area = areas_um2(blocks[level])
        print(f"area {level}: cells {area['cells']:.0f} um2, SRAM macros {area['macros']:.0f} um2,"
              f" hardened blocks {area['blocks']:.0f} um2")

    # SHARD UTILIZATION
    utilization = utilization_pct(blocks["orchid_shard"])
    low, high = UTILIZATION_PCT
    verdict = "pass" if low <= utilization <= high else "fail"
    passed &= verdict == "pass"
    print(f"{verdict}: shard utilization {utilization:.1f}% (target 52%, within {low:.0f} to {high:.0f}%)")

    # CHANNELS
    widths = []
    for (lower, upper), width in channels(blocks["orchid_top"]):
        verdict = "pass" if 0 < width <= CHANNEL_LIMIT_UM else "fail"
        passed &= verdict == "pass"
        widths.append(width)
        print(f"{verdict}: channel {lower} to {upper}: {width:.2f} um (limit {CHANNEL_LIMIT_UM:.0f} um)")

    print(f"slvt_share_pct {max(shares['orchid_shard'], shares['orchid_top']):.1f}"
          f" shard_utilization_pct {utilization:.1f} channel_width_um {max(widths):.2f}")
    return passed


if __name__ == "__main__":
    main(check)

import argparse
import os
import re
import sys

import odb

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


# OpenROAD's Python prints a traceback for SystemExit, so the status is set directly
def finish(status):
    sys.stdout.flush()
    os._exit(status)


def fail(message):
    print(f"UTILIZATION FAIL: {message}")
    finish(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--limit", type=float, required=True, help="highest utilization in percent")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None:
        fail(f"cannot read {arguments.odb}")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale**2

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    unplaced = 0
    spans = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        area = box.getDX() * box.getDY() / scale**2
        if not inst.isPlaced():
            unplaced += 1
            continue
        if master.isBlock():
            areas["macros"] += area
        elif TAP.match(master.getName()):
            areas["taps"] += area
        elif PHYSICAL_ONLY.match(master.getName()):
            areas["fill"] += area
        else:
            areas["cells"] += area
        spans.append((box.yMin(), box.yMax(), box.xMin(), box.xMax()))
    if unplaced:
        fail(f"{unplaced} instances are not placed")

    # every site of every row is covered by a cell, fill, a tap or a macro
    rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
    if not rows:
        fail("the layout has no rows")
    row_height = rows[0].getBBox().dy()
    bottom = rows[0].getBBox().yMin()
    covered = {}
    for y_min, y_max, x_min, x_max in spans:
        index = max(0, (y_min - bottom) // row_height)
        while bottom + index * row_height < y_max:
            covered.setdefault(index, []).append((x_min, x_max))
            index += 1
    gaps = 0
    gap_rows = 0
    first = None
    for row in rows:
        box = row.getBBox()
        position = box.xMin()
        empty = 0
        for x_min, x_max in sorted(covered.get((box.yMin() - bottom) // row_height, [])):
            if x_max <= position:
                continue
            if x_min > position:
                empty += min(x_min, box.xMax()) - position
            position = max(position, x_max)
            if position >= box.xMax():
                break
        if position < box.xMax():
            empty += box.xMax() - position
        if empty > 0:
            gaps += empty / row.getSite().getWidth()
            gap_rows += 1
            if first is None:
                first = f"{row.getName()} at y {box.yMin() / scale:.3f} um"

    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    print(f"core {core_area:.1f} um2, cells {areas['cells']:.1f} um2, taps {areas['taps']:.1f} um2, "
          f"macros {areas['macros']:.1f} um2, fill and decap {areas['fill']:.1f} um2")
    print(f"utilization {utilization:.1f}% against a limit of {arguments.limit:g}%, "
          f"{int(gaps)} empty sites in {gap_rows} of {len(rows)} rows")
    failed = False
    if utilization > arguments.limit:
        print(f"UTILIZATION FAIL: {utilization:.1f}% is over {arguments.limit:g}%")
        failed = True
    if gaps > 0:
        print(f"UTILIZATION FAIL: rows are not filled, first {first}")
        failed = True
    if failed:
        finish(1)
    print("UTILIZATION PASS")
    finish(0)


if __name__ == "__main__":
    main()

"""Slice utilisation and the channels between the slices at the top, for openroad -python."""

import argparse
import os
import sys

import odb

UTILISATION_LIMIT_PCT = 53.0
CHANNEL_LIMIT_UM = 30.0
SLICES = [f"u_slice{index}" for index in range(4)]


class CannotRun(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"{path} is missing or empty")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db.getChip().getBlock()


def area_um2(box, units):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / units ** 2


# Counted as signoff counts them: cells in rows that have signal pins (no
# fill or decap), and macros, over the core box.
def utilisation(block):
    units = block.getDbUnitsPerMicron()
    core = area_um2(block.getCoreArea(), units)
    if core <= 0:
        raise CannotRun("the core area is empty")
    cells = macros = 0.0
    counted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            macros += area_um2(inst.getBBox(), units)
        elif kind.startswith("CORE") and any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            cells += area_um2(inst.getBBox(), units)
            counted += 1
    if not counted:
        raise CannotRun("no standard cell in the design")
    return 100 * (cells + macros) / core, cells, macros, core


def channels(block):
    units = block.getDbUnitsPerMicron()
    found = {}
    for name in SLICES:
        inst = block.findInst(name)
        if inst is None:
            raise CannotRun(f"{name} is not in the design")
        if inst.getMaster().getName() != "dbt_slice" or not inst.isPlaced():
            raise CannotRun(f"{name} is not a placed dbt_slice")
        found[name] = inst.getBBox()
    row = sorted(found.items(), key=lambda item: item[1].xMin())
    gaps = []
    for (west_name, west), (east_name, east) in zip(row, row[1:]):
        if west.yMax() <= east.yMin() or east.yMax() <= west.yMin():
            raise CannotRun(f"{west_name} and {east_name} are not side by side")
        gaps.append((f"{west_name}/{east_name}", (east.xMin() - west.xMax()) / units))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="final dbt_slice database")
    parser.add_argument("--core", required=True, help="final dbt_core database")
    args = parser.parse_args()

    try:
        percent, cells, macros, core = utilisation(read_block(args.slice))
        gaps = channels(read_block(args.core))
    except Exception as error:
        print(f"FAIL util-channels can't run: {error}")
        return 1

    print(f"slice cells {cells:.0f} um2, SRAMs {macros:.0f} um2, core {core:.0f} um2")
    for pair, width in gaps:
        print(f"channel {pair} {width:.2f} um")
    over = []
    if percent > UTILISATION_LIMIT_PCT:
        over.append("utilisation")
    if any(width > CHANNEL_LIMIT_UM or width < 0 for _, width in gaps):
        over.append("channels")
    verdict = "FAIL" if over else "PASS"
    widths = ", ".join(f"{width:.2f}" for _, width in gaps)
    print(f"{verdict} util-channels slice utilisation {percent:.2f}% (at most {UTILISATION_LIMIT_PCT:g}), "
          f"channels {widths} um (at most {CHANNEL_LIMIT_UM:g})" + (f", over: {' and '.join(over)}" if over else ""))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())

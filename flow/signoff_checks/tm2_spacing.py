"""TopMetal2 spacing of wide lines (TM2.bR) on a GDS, with the KLayout Python module."""

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
PARALLEL_UM = 50.0
SPACE_UM = 5.0

# Pairs up to this far apart are found too, only to report the closest one.
SEARCH_UM = 60.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
            raise RuntimeError(f"{args.gds} is missing or empty")
        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{args.gds} has {len(tops)} top cells")
        layer = layout.find_layer(*TOPMETAL2)
        if layer is None:
            raise RuntimeError(f"{args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
        metal = db.Region(tops[0].begin_shapes_rec(layer))
        metal.merge()
        if metal.is_empty():
            raise RuntimeError(f"{args.gds} has no TopMetal2 shape")
    except Exception as error:
        print(f"FAIL tm2-spacing can't run: {error}")
        return 1

    def dbu(um):
        return int(round(um / layout.dbu))

    # Wide parts survive shrinking by half the width and growing back, so a
    # line of exactly 5 um counts as wide.
    wide = metal.sized(-dbu(WIDE_UM / 2)).sized(dbu(WIDE_UM / 2))

    # One edge at least on a wide part, and more than 50 um side by side.
    # Shielding is off, because with it a wide line's own edge shields the
    # pair and two wide lines 4 um apart went unreported.
    near = metal.separation_check(wide, dbu(SEARCH_UM), False, db.Region.Euclidian, None, dbu(PARALLEL_UM) + 1, None, False)
    closest = min((pair.distance() * layout.dbu for pair in near.each()), default=None)
    broken = db.EdgePairs()
    for pair in near.each():
        if pair.distance() < dbu(SPACE_UM):
            broken.insert(pair)
    places = broken.polygons().merged()
    count = places.count()

    for polygon in list(places.each())[:10]:
        box = polygon.bbox()
        print(f"TM2.bR at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
              f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    verdict = "FAIL" if count else "PASS"
    nearest = f"{closest:.2f} um" if closest is not None else f"none within {SEARCH_UM:g} um"
    print(f"{verdict} tm2-spacing {count} places below {SPACE_UM:g} um, closest wide pair {nearest} "
          f"(wide over {WIDE_UM:g} um, parallel over {PARALLEL_UM:g} um), {wide.count()} wide shapes")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())

"""Antenna ratios on a final GDS, from the report of the kit's antenna deck
in its strict form (a diode counts only from the metal that joins it), for
openroad -python. Each gate with a marker is named from the databases."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import odb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
OWN = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
# The limit is the technology LEF's cumulative ratio. The sign-off notes
# for this kit let a ratio of up to 220 stand in this form of the deck.
LIMIT = 200.0
STANDS = 220.0
REQUIRED = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{metal}" for metal in METALS] \
    + [f"Ant.d_{via}" for via in VIAS]


class CannotRun(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"{path} is missing or empty")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db.getChip().getBlock()


def read_markers(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"{path} is missing or empty")
    root = ElementTree.parse(path).getroot()
    categories = {element.findtext("name").strip("'") for element in root.iter("category") if element.findtext("name")}
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        raise CannotRun(f"{path} has no category {', '.join(missing)}")
    markers = []
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        polygon = None
        values = {}
        for value in item.find("values"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                points = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[1])]
                polygon = (points[0::2], points[1::2])
                continue
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if not found:
                raise CannotRun(f"unread value in {path}: {text}")
            values[found.group(1)] = float(found.group(2))
        if polygon is None:
            raise CannotRun(f"a marker of {category} in {path} has no shape")
        xs, ys = polygon
        centre = (item.findtext("cell"), (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        markers.append((category, centre, values))
    return markers


# The cell under a point of a layout cell (the deck reports a marker in the
# cell that holds the whole net), descending into hardened blocks whose
# databases are given
class Finder:
    def __init__(self, block, blocks):
        self.block = block
        self.blocks = blocks
        self.units = block.getDbUnitsPerMicron()

    def find(self, block, x, y, path=""):
        point = odb.Point(int(round(x)), int(round(y)))
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
                continue
            box = inst.getBBox()
            if not (box.xMin() <= point.getX() <= box.xMax() and box.yMin() <= point.getY() <= box.yMax()):
                continue
            name = path + inst.getName()
            inner = self.blocks.get(master.getName())
            if inner is not None:
                transform = inst.getTransform()
                transform.invert()
                transform.apply(point)
                return self.find(inner, point.getX(), point.getY(), name + "/")
            nets = sorted({iterm.getNet().getName() for iterm in inst.getITerms()
                           if iterm.isInputSignal() and iterm.getNet() is not None})
            return f"{name} ({master.getName()}, inputs on {', '.join(nets) or 'nothing'})"
        return None

    def name(self, cell, x_um, y_um):
        if cell == self.block.getName():
            block, path = self.block, ""
        elif cell in self.blocks:
            block, path = self.blocks[cell], f"{cell} (every copy)/"
        else:
            return f"in cell {cell}"
        return self.find(block, x_um * self.units, y_um * self.units, path) or f"in no cell of {cell}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's report (lyrdb)")
    parser.add_argument("--db", help="the database the GDS was written from, to name the gates")
    parser.add_argument("--block", action="append", default=[], help="MASTER=database of a hardened block inside")
    parser.add_argument("--label", required=True)
    parser.add_argument("--list", help="file for every gate with a marker")
    args = parser.parse_args()
    try:
        return judge(args)
    except Exception as error:
        print(f"FAIL antenna-gds {args.label} can't run: {type(error).__name__} {error}")
        return 1


def judge(args):
    try:
        markers = read_markers(args.report)
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            blocks[master] = read_block(path)
        finder = Finder(read_block(args.db), blocks) if args.db else None
    except CannotRun as error:
        print(f"FAIL antenna-gds {args.label} can't run: {error}")
        return 1

    # Per gate: the metal ratio summed up to the layer that adds the most,
    # and over all layers, and the first via over its limit
    gates = defaultdict(dict)
    others = []
    for category, place, values in markers:
        rule, _, layer = category.partition("_")
        if rule == "Ant.b":
            own = [values[key] for key in OWN]
            summed = [sum(own[:index + 1]) for index in range(len(own))]
            worst = own.index(max(own))
            gates[place]["metal"] = (summed[worst], METALS[worst], summed[-1])
        elif rule == "Ant.d":
            gates[place].setdefault("via", (values[VIA_SUMS[VIAS.index(layer)]], layer))
        else:
            others.append((category, place))

    def where(place):
        cell, x, y = place
        return f"at ({x:.2f}, {y:.2f}) in {cell}" + (f" {finder.name(cell, x, y)}" if finder else "")

    lines = []
    cells = set()
    for place, found in sorted(gates.items(), key=lambda item: -item[1].get("metal", (0, "", 0))[2]):
        parts = []
        if "metal" in found:
            ratio, layer, total = found["metal"]
            parts.append(f"metal {total:.0f}, {ratio:.0f} up to {layer}" + (" (stands)" if total <= STANDS else ""))
        if "via" in found:
            parts.append(f"via {found['via'][0]:.1f} from {found['via'][1]}")
        lines.append(f"{', '.join(parts)} {where(place)}")
        cells.add(finder.name(*place) if finder else place)
    for category, place in others:
        lines.append(f"{category} {where(place)}")
    if args.list:
        with open(args.list, "w") as file:
            file.write("".join(line + "\n" for line in lines))
    for line in lines[:20]:
        print(line)
    if len(lines) > 20:
        print(f"... {len(lines) - 20} more in {args.list}")

    standing = [found["metal"][2] for found in gates.values()
                if set(found) == {"metal"} and found["metal"][2] <= STANDS]
    failing = len(gates) - len(standing) + len(others)
    worst = max((found["metal"][2] for found in gates.values() if "metal" in found), default=0.0)
    summary = (f"{len(gates)} gates of {len(cells)} cells with markers, worst metal ratio {worst:.0f} "
               f"(limit {LIMIT:.0f}, up to {STANDS:.0f} stands), {len(standing)} gates standing, "
               f"{len(others)} other markers")
    if failing:
        print(f"FAIL antenna-gds {args.label} {summary}")
        return 1
    print(f"PASS antenna-gds {args.label} {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

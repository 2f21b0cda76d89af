"""Three inverters whose inputs run on 100 um2 of Metal2: one bare, one with
a diode joined on Metal1, and one with a diode joined only over Metal3.
The first and the last break the antenna rule on Metal2."""

import os
import sys

import klayout.db as db

cells = db.Layout()
cells.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
    target = layout.create_cell(name)
    target.copy_tree(cells.cell(name))
inverter = layout.cell("sg13g2_inv_1").cell_index()
diode = layout.cell("sg13g2_antennanp").cell_index()

metal1, via1, metal2, via2, metal3 = (layout.layer(number, 0) for number in (8, 19, 10, 29, 30))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def via(layer, x, y):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# Input pin centres, from the cells' Metal1 pin shapes
inverter_pin = (0.4675, 1.685)
diode_pin = (0.505, 1.77)
diode_x = 2.0

for row, case in enumerate(("bare", "diode on Metal1", "diode over Metal3")):
    y = 10.0 * row
    top.insert(db.CellInstArray(inverter, db.Trans(db.Point(0, int(y * 1000)))))
    x, pin_y = inverter_pin[0], y + inverter_pin[1]
    via(via1, x, pin_y)
    box(metal2, x - 99.5, pin_y - 0.5, x + 0.5, pin_y + 0.5)
    if case == "bare":
        continue
    top.insert(db.CellInstArray(diode, db.Trans(db.Point(int(diode_x * 1000), int(y * 1000)))))
    dx, dy = diode_x + diode_pin[0], y + diode_pin[1]
    if case == "diode on Metal1":
        box(metal1, x - 0.15, pin_y - 0.15, dx + 0.12, pin_y + 0.15)
    else:
        # The long line runs west and the diode's own Metal2 stub south, so
        # the two meet only on Metal3.
        stub_y = y - 3.0
        via(via1, dx, dy)
        box(metal2, dx - 0.2, stub_y - 0.2, dx + 0.2, dy + 0.2)
        via(via2, dx, stub_y)
        via(via2, x - 20.0, pin_y)
        box(metal3, x - 20.2, stub_y - 0.2, dx + 0.2, stub_y + 0.2)
        box(metal3, x - 20.2, stub_y - 0.2, x - 19.8, pin_y + 0.2)

layout.write(sys.argv[1])

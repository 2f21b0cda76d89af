"""A copy of the top with the slices east of the middle channel moved further east, for openroad -python."""

import sys

import odb

source, target, shift_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
shift = int(round(shift_um * block.getDbUnitsPerMicron()))
for name in ("u_slice2", "u_slice3"):
    inst = block.findInst(name)
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + shift, y)
    inst.setPlacementStatus(status)
odb.write_db(db, target)

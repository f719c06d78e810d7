import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: utilization.py FLOORPLAN_ODB OUT")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron() ** 2
core = block.getCoreArea()
core_area = core.dx() * core.dy() / scale
if core_area <= 0:
    sys.exit(f"utilization: no core area in {sys.argv[1]}")

used = 0.0
for inst in block.getInsts():
    box = inst.getBBox()
    used += box.getDX() * box.getDY() / scale

# The tool prints its own notices on standard output, so the figures go to a
# file of their own.
with open(sys.argv[2], "w") as out:
    out.write(f"instances\t{len(block.getInsts())}\n")
    out.write(f"instance_area_um2\t{used:.3f}\n")
    out.write(f"core_area_um2\t{core_area:.3f}\n")
    out.write(f"utilization_percent\t{100.0 * used / core_area:.3f}\n")

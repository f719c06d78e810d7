# A grade's floorplan with 40 um2 of buffers more than the 1.0 GHz grade's
# netlist, as a re-synthesis that grows the netlist would give in the same
# outline. The 1.0 GHz grade's floorplan reads 52.0%.
# expect: FAIL  utilization at floorplan is at most 52.0% (52.2%)
import sys

import odb

source, overfull = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
master = db.findMaster("BUFx24_ASAP7_75t_L")
if master is None:
    sys.exit(f"{source}: no master BUFx24_ASAP7_75t_L")
size = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
count = int(40.0 / size) + 1
for index in range(count):
    odb.dbInst_create(block, master, f"overfull_{index}")
odb.write_db(db, overfull)
print(f"floorplan_grade_overfull: {count} cells of {size:.3f} um2 added")

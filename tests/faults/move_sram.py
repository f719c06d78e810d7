import os
import sys

import odb

# LEVEL chooses the grade, as in make
DATABASE = f"build/{os.environ.get('LEVEL', 'scrb')}/orfs/results/asap7/scrb/base/3_place.odb"
MACRO = "u_syndrome.u_buf1_q.u_mem"
RISE_UM = 5.4

# The database must lie inside this tree. In a checkout the build folder is
# a link to the shared build, which this script must never change.
root = os.path.realpath(os.getcwd())
if not os.path.realpath(DATABASE).startswith(root + os.sep):
    sys.exit(f"move_sram: {DATABASE} lies outside {root}, so it is not a copy")

db = odb.dbDatabase.create()
odb.read_db(db, DATABASE)
block = db.getChip().getBlock()
inst = block.findInst(MACRO)
if inst is None:
    sys.exit(f"move_sram: no instance {MACRO} in {DATABASE}")

# MOVE OFF THE ROW
x, y = inst.getLocation()
rise = int(RISE_UM * block.getDbUnitsPerMicron())
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setLocation(x, y + rise)
inst.setPlacementStatus(status)
print(f"move_sram: {MACRO} moved {RISE_UM} um north of the SRAM row")

# Written beside the database and renamed over it, so that a linked file is
# replaced and not written through
written = DATABASE + ".moved"
odb.write_db(db, written)
os.replace(written, DATABASE)

import os
import sys

import odb

# LEVEL chooses the grade, as in make
DATABASE = f"build/{os.environ.get('LEVEL', 'scrb')}/final/6_final.odb"
CHAIN = 5
POSITION = 100

# The database must lie inside this tree. In a checkout the build folder is
# a link to the shared build, which this script must never change.
root = os.path.realpath(os.getcwd())
if not os.path.realpath(DATABASE).startswith(root + os.sep):
    sys.exit(f"cut_scan_chain: {DATABASE} lies outside {root}, so it is not a copy")

db = odb.dbDatabase.create()
odb.read_db(db, DATABASE)
block = db.getChip().getBlock()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def next_flop(net):
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst()):
                    return iterm.getInst()
                if iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                    output = iterm.getInst().findITerm("Y").getNet()
                    if output is not None:
                        following.append(output)
        frontier = following
    return None


# FOLLOW THE CHAIN
flop = next_flop(block.findBTerm(f"scan_in[{CHAIN}]").getNet())
for _ in range(POSITION - 1):
    if flop is None:
        sys.exit(f"cut_scan_chain: chain {CHAIN} has fewer than {POSITION} flops")
    flop = next_flop(flop.findITerm("QN").getNet())
if flop is None:
    sys.exit(f"cut_scan_chain: chain {CHAIN} has fewer than {POSITION} flops")

# CUT
scan_input = flop.findITerm("SI")
print(f"cut_scan_chain: SI of {flop.getName()} taken off {scan_input.getNet().getName()}")
scan_input.disconnect()

# Written beside the database and renamed over it, so that a linked file is
# replaced and not written through
written = DATABASE + ".cut"
odb.write_db(db, written)
os.replace(written, DATABASE)

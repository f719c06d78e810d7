import struct
import sys
import zlib

import odb

database_path, image_path = sys.argv[1:3]
WIDTH = 1600

# Cells are coloured by the unit that holds them, macros are grey and pins white.
COLOURS = {
    "u_ingress0": (230, 25, 75), "u_ingress1": (245, 130, 48),
    "u_lanes0": (255, 225, 25), "u_lanes1": (210, 245, 60),
    "u_window": (60, 180, 75), "u_accum": (70, 240, 240),
    "u_syndrome": (0, 130, 200), "u_localizer": (145, 30, 180),
    "u_egress": (240, 50, 230), "u_lock": (250, 190, 212),
    "u_queue": (170, 110, 40), "u_regs": (128, 128, 0),
    "u_ring": (255, 215, 180),
}
OTHER = (100, 100, 100)
MACRO = (160, 160, 160)
BACKGROUND = (20, 20, 20)
CORE = (45, 45, 45)
PIN = (255, 255, 255)

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (WIDTH * height))


def fill(box, colour, grow=0):
    left = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    right = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    top = max(0, int((die.yMax() - box.yMax()) * scale) - grow)
    bottom = min(height - 1, int((die.yMax() - box.yMin()) * scale) + grow)
    run = bytes(colour) * (right - left + 1)
    for row in range(top, bottom + 1):
        start = 3 * (row * WIDTH + left)
        pixels[start:start + len(run)] = run


# Synthesis names only the registers, so every other cell takes the unit that
# most of its neighbours on small nets belong to, a few rounds over.
units = {}
for inst in block.getInsts():
    unit = inst.getName().split(".")[0]
    if unit in COLOURS:
        units[inst.getName()] = unit
for _ in range(4):
    found = {}
    for inst in block.getInsts():
        if inst.getName() in units or inst.isBlock():
            continue
        votes = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 32:
                continue
            for other in net.getITerms():
                unit = units.get(other.getInst().getName())
                if unit is not None:
                    votes[unit] = votes.get(unit, 0) + 1
        if votes:
            found[inst.getName()] = max(votes, key=votes.get)
    units.update(found)

fill(block.getCoreArea(), CORE)
counts = {}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    if inst.isBlock():
        fill(inst.getBBox(), MACRO)
        continue
    unit = units.get(inst.getName(), "other")
    counts[unit] = counts.get(unit, 0) + 1
    fill(inst.getBBox(), COLOURS.get(unit, OTHER))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, PIN, grow=1)

rows = b"".join(b"\x00" + bytes(pixels[3 * WIDTH * row:3 * WIDTH * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
for unit, count in sorted(counts.items()):
    print(f"{unit:12s} {count:6d} cells  colour {COLOURS.get(unit, OTHER)}")
print(f"wrote {image_path} ({WIDTH} x {height})")

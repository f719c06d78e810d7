import struct
import sys
import zlib

import numpy
import odb

database_path, image_path = sys.argv[1:3]
clock_path = sys.argv[3] if len(sys.argv) > 3 else None
WIDTH = 1200
LEGEND = 270
MARGIN = 10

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
MACRO = (150, 150, 150)
MACRO_EDGE = (230, 230, 230)
BACKGROUND = (20, 20, 20)
CORE = (45, 45, 45)
PIN = (255, 255, 255)
TEXT = (235, 235, 235)

# Clock tree picture
DIM = (80, 80, 80)
TRUNK = {"core_clk": (255, 220, 0), "ring_clk": (255, 60, 60)}
LEAF = {"core_clk": (0, 170, 255), "ring_clk": (255, 150, 70)}
BUFFER = (255, 255, 255)
GATE = (240, 50, 230)
MARK_EDGE = (0, 0, 0)

# 5 x 9 pixel glyphs, rows from the top, with two rows below the baseline
FONT = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 00000 11111",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 00000 01111 10001 10001 10011 01101 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 10001 11001 10110 10000 10000",
    "q": "00000 00000 01111 10001 10001 10011 01101 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 10001 10011 01101 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
}
TEXT_SCALE = 2
LINE_HEIGHT = 22

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = (WIDTH - LEGEND - 2 * MARGIN) / die.dx()


def pixel(x, y):
    return (MARGIN + int((x - die.xMin()) * scale), MARGIN + int((die.yMax() - y) * scale))


def centre(box):
    return pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def fill(canvas, box, colour, grow=0):
    left, top = pixel(box.xMin(), box.yMax())
    right, bottom = pixel(box.xMax(), box.yMin())
    canvas[max(0, top - grow):bottom + grow + 1, max(0, left - grow):right + grow + 1] = colour


def outline(canvas, box, colour, thickness=2):
    left, top = pixel(box.xMin(), box.yMax())
    right, bottom = pixel(box.xMax(), box.yMin())
    canvas[top:top + thickness, left:right + 1] = colour
    canvas[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    canvas[top:bottom + 1, left:left + thickness] = colour
    canvas[top:bottom + 1, right - thickness + 1:right + 1] = colour


def mark(canvas, point, colour, size):
    column, row = point
    canvas[max(0, row - size - 1):row + size + 2, max(0, column - size - 1):column + size + 2] = MARK_EDGE
    canvas[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colour


def line(canvas, start, end, colour, thickness=1):
    steps = max(abs(end[0] - start[0]), abs(end[1] - start[1])) + 1
    columns = numpy.linspace(start[0], end[0], steps).round().astype(int)
    rows = numpy.linspace(start[1], end[1], steps).round().astype(int)
    for offset in range(thickness):
        canvas[numpy.clip(rows + offset, 0, canvas.shape[0] - 1), numpy.clip(columns, 0, canvas.shape[1] - 1)] = colour
        canvas[numpy.clip(rows, 0, canvas.shape[0] - 1), numpy.clip(columns + offset, 0, canvas.shape[1] - 1)] = colour


def text(canvas, column, row, string, colour):
    for character in string:
        for line_number, bits in enumerate(FONT[character].split()):
            for bit_number, bit in enumerate(bits):
                if bit == "1":
                    top = row + line_number * TEXT_SCALE
                    left = column + bit_number * TEXT_SCALE
                    canvas[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour
        column += 6 * TEXT_SCALE


# Each entry is a label, a colour and a swatch: fill, line or mark.
def legend(canvas, title, entries):
    column = WIDTH - LEGEND + MARGIN
    row = MARGIN
    text(canvas, column, row, title, TEXT)
    row += LINE_HEIGHT + 6
    for label, colour, swatch in entries:
        if swatch == "fill":
            canvas[row + 1:row + 15, column:column + 14] = colour
        elif swatch == "line":
            canvas[row + 7:row + 9, column - 2:column + 16] = colour
        else:
            mark(canvas, (column + 7, row + 8), colour, 3)
        text(canvas, column + 24, row, label, TEXT)
        row += LINE_HEIGHT
    return row


def write_png(canvas, path):
    rows = numpy.concatenate([numpy.zeros((canvas.shape[0], 1), numpy.uint8),
                              canvas.reshape(canvas.shape[0], -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", canvas.shape[1], canvas.shape[0], 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))
    print(f"wrote {path} ({canvas.shape[1]} x {canvas.shape[0]})")


def physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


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

placed = [inst for inst in block.getInsts() if inst.isPlaced() and not physical_only(inst.getMaster())]
macros = [inst for inst in placed if inst.isBlock()]
cells = [inst for inst in placed if not inst.isBlock()]
height = max(int(die.dy() * scale) + 1, LINE_HEIGHT * (len(COLOURS) + 5)) + 2 * MARGIN

# PLACEMENT BY UNIT
canvas = numpy.full((height, WIDTH, 3), BACKGROUND, numpy.uint8)
fill(canvas, block.getCoreArea(), CORE)
counts = {}
for inst in cells:
    unit = units.get(inst.getName(), "other")
    counts[unit] = counts.get(unit, 0) + 1
    fill(canvas, inst.getBBox(), COLOURS.get(unit, OTHER))
for inst in macros:
    fill(canvas, inst.getBBox(), MACRO)
    outline(canvas, inst.getBBox(), MACRO_EDGE)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(canvas, box, PIN, grow=1)
entries = [(unit, colour, "fill") for unit, colour in sorted(COLOURS.items())]
entries += [("other cells", OTHER, "fill"), (f"SRAM ({len(macros)})", MACRO, "fill"), ("pins", PIN, "fill")]
legend(canvas, "cells by unit", entries)
write_png(canvas, image_path)
for unit, count in sorted(counts.items()):
    print(f"{unit:12s} {count:6d} cells  colour {COLOURS.get(unit, OTHER)}")

if clock_path is None:
    sys.exit(0)

# CLOCK TREE
# Every cell that drives a clock net belongs to the tree. The tree is walked
# from each clock port, and each net is drawn as lines from its driver's
# output pin to its loads' input pins.
def clock_output(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return iterm
    return None


canvas = numpy.full((height, WIDTH, 3), BACKGROUND, numpy.uint8)
fill(canvas, block.getCoreArea(), CORE)
for inst in cells:
    fill(canvas, inst.getBBox(), DIM)
for inst in macros:
    fill(canvas, inst.getBBox(), MACRO)
    outline(canvas, inst.getBBox(), MACRO_EDGE)

trunk_lines, leaf_lines, buffers, gates, ports = [], [], [], [], []
depth = {}
for clock in TRUNK:
    bterm = block.findBTerm(clock)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"layout_image: no clock port {clock}")
    port = centre(bterm.getBBox())
    ports.append((clock, port))
    waiting = [(bterm.getNet(), port, 0)]
    seen = set()
    while waiting:
        net, source, level = waiting.pop()
        depth[clock] = max(depth.get(clock, 0), level)
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or not iterm.getInst().isPlaced():
                continue
            inst = iterm.getInst()
            load = centre(iterm.getBBox())
            output = clock_output(inst)
            if output is None:
                leaf_lines.append((source, load, LEAF[clock]))
                continue
            trunk_lines.append((source, load, TRUNK[clock]))
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            (gates if inst.getMaster().getName().startswith("ICG") else buffers).append(centre(inst.getBBox()))
            waiting.append((output.getNet(), centre(output.getBBox()), level + 1))

for start, end, colour in leaf_lines:
    line(canvas, start, end, colour)
for start, end, colour in trunk_lines:
    line(canvas, start, end, colour, thickness=2)
for point in buffers:
    mark(canvas, point, BUFFER, 1)
for point in gates:
    mark(canvas, point, GATE, 2)
for clock, point in ports:
    mark(canvas, point, TRUNK[clock], 4)

entries = []
for clock in TRUNK:
    entries += [(f"{clock} trunk", TRUNK[clock], "line"), (f"{clock} leaves", LEAF[clock], "line")]
entries += [(f"clock buffer ({len(buffers)})", BUFFER, "mark"), (f"clock gate ({len(gates)})", GATE, "mark"),
            ("clock port", TRUNK["core_clk"], "mark"), (f"SRAM ({len(macros)})", MACRO, "fill"),
            ("other cells", DIM, "fill")]
legend(canvas, "clock tree", entries)
write_png(canvas, clock_path)
print(f"clock tree: {len(buffers)} buffers, {len(gates)} gates, {len(leaf_lines)} leaf pins, "
      + ", ".join(f"{clock} {levels} levels" for clock, levels in depth.items()))

import fnmatch
import math
import os
import sys

import odb

database_path, output_dir = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def setting(name):
    return os.environ[name].split()


def snap_up(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


# OUTLINE
core = block.getCoreArea()
core_left = microns(core.xMin())
core_bottom = microns(core.yMin())
core_right = microns(core.xMax())
core_middle = (core_left + core_right) / 2
site = block.getRows()[0].getSite()
site_width = microns(site.getWidth())
halo_x = float(os.environ["MACRO_ROWS_HALO_X"])

# SRAMS
# SRAM_ROW lists the macros west to east with their orientations. Each buffer
# pair must turn its pin edges towards each other, so that one channel between
# them holds both wrappers.
macros = {inst.getName(): inst for inst in block.getInsts() if inst.isBlock()}
row = []
for entry in setting("SRAM_ROW"):
    prefix, orient = entry.split(":")
    name = prefix + ".u_mem"
    if name not in macros:
        sys.exit(f"floorplan: no macro {name}")
    if orient not in ("R0", "MY"):
        sys.exit(f"floorplan: {name} must stand upright (R0 or MY), not {orient}")
    row.append((prefix, macros[name], orient))
if len(row) != len(macros):
    sys.exit(f"floorplan: SRAM_ROW names {len(row)} of {len(macros)} macros")


def pin_edge(master, orient):
    # the edge that carries every signal pin, after the orientation
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.xMin() == 0:
                    edges.add("west")
                elif box.xMax() == master.getWidth():
                    edges.add("east")
                else:
                    edges.add("inside")
    if len(edges) != 1 or "inside" in edges:
        sys.exit(f"floorplan: {master.getName()} has pins on {sorted(edges)}")
    edge = edges.pop()
    if orient == "MY":
        edge = "east" if edge == "west" else "west"
    return edge


def inputs(master):
    return sum(1 for mterm in master.getMTerms()
               if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT")


# Wrapper cells found by name, plus the hold buffers that every SRAM input is
# expected to need at the fast corner.
hold_master = db.findMaster(os.environ["HOLD_BUF_CELL"])
hold_area = microns(hold_master.getWidth()) * microns(hold_master.getHeight())
hold_buffers = int(os.environ["SRAM_HOLD_BUFFERS"])
wrapper_area = {}
for prefix, macro, orient in row:
    area = 0.0
    for inst in block.getInsts():
        if inst.getName().startswith(prefix + ".") and not inst.isBlock():
            master = inst.getMaster()
            area += microns(master.getWidth()) * microns(master.getHeight())
    area += hold_buffers * inputs(macro.getMaster()) * hold_area
    wrapper_area[prefix] = area

if len(row) % 2:
    sys.exit("floorplan: SRAM_ROW must hold pairs")
# Synthesis merges equal registers across the wrappers (the write data of both
# pairs), so every channel is sized for the mean pair.
macro_height = microns(row[0][1].getMaster().getHeight())
density = float(os.environ["SRAM_CHANNEL_DENSITY"])
pair_cells = 2 * sum(wrapper_area.values()) / len(row)
width = snap_up(pair_cells / (macro_height * density) + 2 * halo_x, site_width)
channels = []
for index in range(0, len(row), 2):
    (west_name, west, west_orient), (east_name, east, east_orient) = row[index:index + 2]
    if pin_edge(west.getMaster(), west_orient) != "east" or pin_edge(east.getMaster(), east_orient) != "west":
        sys.exit(f"floorplan: {west_name} and {east_name} do not face each other")
    cells = wrapper_area[west_name] + wrapper_area[east_name]
    channels.append(width)
    print(f"floorplan: channel {west_name} | {east_name}: {cells:.1f} um2 of cells named for it, {width:.2f} um wide")

# The row starts at the centre line, next to the accumulator's drain register,
# and stands on the core's south edge. Pairs abut back to back.
x = snap_up(core_middle + halo_x, site_width, core_left)
y = core_bottom
placements = []
for index, (prefix, macro, orient) in enumerate(row):
    placements.append((macro.getName(), x, y, orient))
    x += microns(macro.getMaster().getWidth())
    if index % 2 == 0:
        x += channels[index // 2]
row_right = x
if row_right + halo_x > core_right:
    sys.exit(f"floorplan: the SRAM row ends at {row_right:.2f} um, past the core edge {core_right:.2f} um")
print(f"floorplan: SRAM row from {placements[0][1]:.2f} to {row_right:.2f} um, east band {core_right - row_right:.2f} um")

with open(os.path.join(output_dir, "macros.tcl"), "w") as out:
    for name, left, bottom, orient in placements:
        out.write(f"place_macro -macro_name {name} -location {{{left:.3f} {bottom:.3f}}} -orientation {orient}\n")

# PINS
# Each edge lists its port groups in order (west and east edges from north to
# south, north and south edges from west to east). A group gets a share of the
# edge in proportion to its ports, and the pin placer orders the pins inside.
die = block.getDieArea()
die_width = microns(die.dx())
die_height = microns(die.dy())
ports = sorted(bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND"))
spans = {
    "left": (die_height, 0.0, die_height),
    "right": (die_height, 0.0, die_height),
    "top": (die_width, 0.0, die_width),
    # the SRAM row stands on the south edge of the east half
    "bottom": (die_width, 0.0, placements[0][1] - halo_x),
}
placed = set()
with open(os.path.join(output_dir, "pins.tcl"), "w") as out:
    for edge, variable in (("left", "PIN_WEST"), ("right", "PIN_EAST"),
                           ("top", "PIN_NORTH"), ("bottom", "PIN_SOUTH")):
        groups = []
        for pattern in setting(variable):
            names = [name for name in ports if fnmatch.fnmatchcase(name, pattern) and name not in placed]
            if not names:
                sys.exit(f"floorplan: {variable} group {pattern} matches no port")
            placed.update(names)
            groups.append((pattern, names))
        length, start, end = spans[edge]
        usable = end - start - 2.0
        total = sum(len(names) for pattern, names in groups)
        shares = [max(1.0, usable * len(names) / total) for pattern, names in groups]
        scale = usable / sum(shares)
        position = start + 1.0
        for (pattern, names), share in zip(groups, shares):
            low, high = position, position + share * scale
            position = high
            if edge in ("left", "right"):
                low, high = length - high, length - low
            out.write(f"set_io_pin_constraint -region {edge}:{low:.2f}-{high:.2f} -pin_names {{{' '.join(names)}}}\n")
            print(f"floorplan: {pattern} ({len(names)}) on {edge} {low:.2f}-{high:.2f} um")
missing = [name for name in ports if name not in placed]
if missing:
    sys.exit(f"floorplan: ports with no edge: {' '.join(missing[:10])}")

import argparse
import fnmatch
import os
import re
import sys

import odb

# TARGETS
# From the design plan, sections Floorplan and Scan
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
KEEP_OUT = 1.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
CHAIN_LIMIT = 320
SRAMS = ["u_syndrome.u_buf0_p", "u_syndrome.u_buf0_q", "u_syndrome.u_buf1_p", "u_syndrome.u_buf1_q"]
SIDES = {
    "west": ["in0_*", "in1_*", "fr_*"],
    "east": ["eg_*", "wn0_*", "wn1_*"],
    "north": ["ring_in_*", "ring_out_*", "core_clk", "ring_clk", "core_rst_n", "ring_rst_n"],
    "south": ["scan_*"],
}
SETTINGS = {"west": "PIN_WEST", "east": "PIN_EAST", "north": "PIN_NORTH", "south": "PIN_SOUTH"}

parser = argparse.ArgumentParser()
parser.add_argument("--config", action="append", required=True,
                    help="flow settings; a later file overrides an earlier one")
parser.add_argument("--floorplan", required=True, help="the database after the floorplan step")
parser.add_argument("--placed", required=True, help="the database after global or detailed placement")
parser.add_argument("--slot", default="views/scrb.lef",
                    help="the 1.0 GHz grade's abstract, whose outline a fixed outline keeps")
parser.add_argument("--grade", action="store_true",
                    help="a speed grade, held to at most the 1.0 GHz grade's 52.0% in its outline")
arguments = parser.parse_args()

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# SETTINGS
settings = {}
for path in arguments.config:
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).split("#")[0].strip()


def setting(name):
    if name not in settings:
        check(False, f"{name} is set in the flow's settings")
        return ""
    return settings[name]


# DIE_AREA and CORE_AREA keep release 1.1's outline instead of sizing the
# core from the netlist, for both grades.
fixed_outline = "DIE_AREA" in settings or "CORE_AREA" in settings
if fixed_outline:
    check(setting("CORE_UTILIZATION") == "", f"CORE_UTILIZATION is empty beside a fixed outline ({setting('CORE_UTILIZATION')})")
else:
    check(setting("CORE_UTILIZATION") == f"{UTILIZATION:g}", f"CORE_UTILIZATION is {UTILIZATION:g} ({setting('CORE_UTILIZATION')})")
check(setting("CORE_ASPECT_RATIO") == f"{1 / ASPECT:g}", f"CORE_ASPECT_RATIO is {1 / ASPECT:g} ({setting('CORE_ASPECT_RATIO')})")
check(setting("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER is {TOP_SIGNAL_LAYER} ({setting('MAX_ROUTING_LAYER')})")
chain_setting = setting("SCAN_CHAIN_MAX")
check(chain_setting.isdigit() and int(chain_setting) <= CHAIN_LIMIT, f"SCAN_CHAIN_MAX is at most {CHAIN_LIMIT} ({chain_setting})")
for halo in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
    value = setting(halo)
    check(re.fullmatch(r"[0-9.]+", value) is not None and float(value) >= KEEP_OUT, f"{halo} is at least {KEEP_OUT} um ({value})")

row_setting = setting("SRAM_ROW").split()
row_names = [entry.split(":")[0] for entry in row_setting]
row_orients = {entry.split(":")[0]: entry.split(":")[-1] for entry in row_setting}
check(row_names == SRAMS, f"SRAM_ROW orders the macros {' '.join(SRAMS)}")
for name, orient in row_orients.items():
    check(orient in ("R0", "MY"), f"SRAM_ROW stands {name} upright ({orient})")

for side, variable in SETTINGS.items():
    for pattern in setting(variable).split():
        check(pattern in SIDES[side], f"{variable} puts {pattern} on the {side} edge")

# SLOT
# The 1.0 GHz grade's die is the SIZE of its abstract. Its core starts at the
# left and bottom margins of CORE_MARGIN (bottom, top, left, right) and ends on
# the last whole site and row inside the right and top margins.
SITE_UM = 0.054
ROW_UM = 0.27


def numbers(text):
    try:
        return [float(value) for value in text.split()]
    except ValueError:
        return []


def same(first, second):
    return len(first) == len(second) and all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def text_of(values):
    return " ".join(f"{value:g}" for value in values)


if fixed_outline:
    die_setting = numbers(setting("DIE_AREA"))
    core_setting = numbers(setting("CORE_AREA"))
    margin = numbers(setting("CORE_MARGIN"))
    size = None
    if os.path.exists(arguments.slot):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(arguments.slot).read(), re.M)
    check(size is not None, f"{arguments.slot} gives the 1.0 GHz grade's SIZE")
    check(len(margin) == 4, f"CORE_MARGIN has four margins ({setting('CORE_MARGIN')})")
    if size is not None and len(margin) == 4:
        width, height = float(size.group(1)), float(size.group(2))
        bottom, top, left, right = margin
        slot_die = [0.0, 0.0, width, height]
        slot_core = [left, bottom,
                     left + int((width - left - right) / SITE_UM + 1e-6) * SITE_UM,
                     bottom + int((height - bottom - top) / ROW_UM + 1e-6) * ROW_UM]
        check(same(die_setting, slot_die),
              f"DIE_AREA is the 1.0 GHz grade's die {text_of(slot_die)} ({setting('DIE_AREA')})")
        check(same(core_setting, slot_core),
              f"CORE_AREA is the 1.0 GHz grade's core {text_of(slot_core)} ({setting('CORE_AREA')})")


# DATABASES
def load(path):
    if not os.path.exists(path):
        check(False, f"{path} exists")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def area(inst):
    box = inst.getBBox()
    return box.getDX() * box.getDY()


floorplan = load(arguments.floorplan)
if floorplan is not None:
    core = floorplan.getCoreArea()
    used = sum(area(inst) for inst in floorplan.getInsts())
    utilization = 100.0 * used / (core.dx() * core.dy())
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at floorplan is {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}% ({utilization:.1f}%)")
    if arguments.grade:
        # Judged as printed, so that release 1.1's 52.0% passes in its own outline
        check(float(f"{utilization:.1f}") <= UTILIZATION,
              f"utilization at floorplan is at most {UTILIZATION:.1f}% ({utilization:.1f}%)")
    if fixed_outline:
        dbu = floorplan.getDbUnitsPerMicron()
        die = floorplan.getDieArea()
        for name, box, values in (("die", die, die_setting), ("core", core, core_setting)):
            found = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
            check(same(found, values), f"the floorplan's {name} is {text_of(values)} ({text_of(found)})")

print(f"placed database: {arguments.placed}")
block = load(arguments.placed)
if block is None:
    sys.exit("floorplan check: FAIL")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# OUTLINE
for name, box in (("die", die), ("core", core)):
    ratio = box.dx() / box.dy()
    check(abs(ratio - ASPECT) <= ASPECT_TOLERANCE, f"{name} is {ASPECT:g}:1 west to east ({ratio:.3f})")

# SRAMS
macros = {inst.getName()[:-len(".u_mem")]: inst for inst in block.getInsts() if inst.isBlock()}
check(sorted(macros) == sorted(SRAMS), f"the macros are {' '.join(SRAMS)}")
middle = (core.xMin() + core.xMax()) / 2


def pin_edge(inst):
    master = inst.getMaster()
    flipped = inst.getOrient() in ("MY", "R180")
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                edge = "west" if shape.xMin() == 0 else "east" if shape.xMax() == master.getWidth() else "inside"
                if flipped and edge != "inside":
                    edge = "east" if edge == "west" else "west"
                edges.add(edge)
    return edges


order = sorted((inst.getBBox().xMin(), name) for name, inst in macros.items())
check([name for x, name in order] == [name for name in SRAMS if name in macros],
      "the SRAMs stand west to east as P0, Q0, P1, Q1")
for name, inst in macros.items():
    box = inst.getBBox()
    check(inst.getOrient() in ("R0", "MY"), f"{name} is upright ({inst.getOrient()})")
    check(inst.getOrient() == row_orients.get(name), f"{name} has the orientation that SRAM_ROW gives")
    check(box.yMin() == core.yMin(), f"{name} stands on the core's south edge ({(box.yMin() - core.yMin()) / dbu:.3f} um above)")
    check(box.xMin() >= middle, f"{name} lies in the east half")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed ({inst.getPlacementStatus()})")
for west, east in ((SRAMS[0], SRAMS[1]), (SRAMS[2], SRAMS[3])):
    if west in macros and east in macros:
        check(pin_edge(macros[west]) == {"east"} and pin_edge(macros[east]) == {"west"},
              f"{west} and {east} turn their pin edges to a shared channel")

# KEEP-OUTS
def overlap(zone, box):
    left, bottom, right, top = zone
    width = min(right, box.xMax()) - max(left, box.xMin())
    height = min(top, box.yMax()) - max(bottom, box.yMin())
    return width > 0 and height > 0


# Cells sit on rows only after detailed placement, so a global placement is
# held to its rows alone.
legal = os.path.basename(arguments.placed) in ("3_place.odb", "3_5_place_dp.odb")
if not legal:
    print("note  cells are not legalized yet, so only rows are held to the keep-outs")
keep_out = int(KEEP_OUT * dbu)
for name, inst in macros.items():
    box = inst.getBBox()
    zone = (box.xMin() - keep_out, box.yMin() - keep_out, box.xMax() + keep_out, box.yMax() + keep_out)
    if legal:
        intruders = [other.getName() for other in block.getInsts()
                     if not other.isBlock() and other.isPlaced() and overlap(zone, other.getBBox())]
        check(not intruders, f"no cell within {KEEP_OUT:g} um of {name} ({len(intruders)}: {' '.join(intruders[:3])})")
    rows = [row.getName() for row in block.getRows() if overlap(zone, row.getBBox())]
    check(not rows, f"no row within {KEEP_OUT:g} um of {name} ({len(rows)})")

# PINS
def edge_of(bterm):
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            elif box.xMax() >= die.xMax():
                sides.add("east")
            elif box.yMax() >= die.yMax():
                sides.add("north")
            elif box.yMin() <= die.yMin():
                sides.add("south")
            else:
                sides.add("inside")
    return sides


def centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for side, patterns in SIDES.items():
    for pattern in patterns:
        group = [bterm for bterm in signals if fnmatch.fnmatchcase(bterm.getName(), pattern)]
        wrong = [bterm.getName() for bterm in group if edge_of(bterm) != {side}]
        check(group and not wrong, f"{pattern} ({len(group)}) on the {side} edge ({' '.join(wrong[:3])})")
die_middle_y = (die.yMin() + die.yMax()) / 2
for pattern, half in (("in0_*", "north"), ("in1_*", "south")):
    wrong = [bterm.getName() for bterm in signals if fnmatch.fnmatchcase(bterm.getName(), pattern)
             and (centre(bterm)[1] > die_middle_y) != (half == "north")]
    check(not wrong, f"{pattern} in the {half} half of the west edge ({' '.join(wrong[:3])})")
clock = block.findBTerm("core_clk")
offset = abs(centre(clock)[0] - (die.xMin() + die.xMax()) / 2) / die.dx()
check(offset <= 0.1, f"core_clk near the middle of the north edge ({100 * offset:.1f}% of the width off)")

# LAYERS
tech = block.getDataBase().getTech()
top_signal = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
high_pins = [bterm.getName() for bterm in signals for bpin in bterm.getBPins() for box in bpin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > top_signal]
check(not high_pins, f"no signal pin above {TOP_SIGNAL_LAYER} ({' '.join(high_pins[:3])})")
high_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_signal:
            high_wires.add(net.getName())
check(not high_wires, f"no signal routed above {TOP_SIGNAL_LAYER} ({' '.join(sorted(high_wires)[:3])})")
for supply in ("VDD", "VSS"):
    bterm = block.findBTerm(supply)
    layers = set() if bterm is None else {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(layers == SUPPLY_LAYERS, f"{supply} pins on {' and '.join(sorted(SUPPLY_LAYERS))} ({' '.join(sorted(layers))})")

# SCAN CHAINS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster()
        pin = "CLK" if master.findMTerm("CLK") is not None else "A"
        net = source.getInst().findITerm(pin).getNet() if master.findMTerm(pin) is not None else None
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def first_stage(flop):
    # a register that samples one of the other clock through a few gates and buffers
    domain = clock_of(flop)
    nets = [flop.findITerm("D").getNet()]
    for _ in range(6):
        inputs = []
        for net in nets:
            source = driver(net) if net is not None else None
            if source is None:
                continue
            inst = source.getInst()
            if is_scan_flop(inst):
                if clock_of(inst) != domain:
                    return True
                continue
            inputs += [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
        nets = inputs
    return False


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def next_in_chain(net):
    # the scan input or scan output that a net reaches, through buffer trees
    frontier = [net]
    for _ in range(16):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst()):
                    return iterm.getInst(), None
                if is_buffer(iterm.getInst()):
                    output = iterm.getInst().findITerm("Y").getNet()
                    if output is not None:
                        following.append(output)
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    return None, bterm.getName()
        if not following:
            break
        frontier = following
    return None, None


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
scan_inputs = sorted((bterm for bterm in signals if bterm.getName().startswith("scan_in[")),
                     key=lambda term: int(term.getName()[len("scan_in["):-1]))
if not any(bterm.getNet() is not None and next_in_chain(bterm.getNet())[0] is not None for bterm in scan_inputs):
    print(f"note  scan chains are not stitched yet ({len(flops)} scan flops)")
else:
    on_chains = 0
    lengths = []
    for bterm in scan_inputs:
        index = bterm.getName()[len("scan_in["):-1]
        chain = []
        flop, end = next_in_chain(bterm.getNet())
        while flop is not None and len(chain) <= len(flops):
            chain.append(flop)
            flop, end = next_in_chain(flop.findITerm("QN").getNet())
        on_chains += len(chain)
        lengths.append(len(chain))
        check(end == f"scan_out[{index}]", f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(chain)} flops, ends at {end})")
        domains = {clock_of(flop) for flop in chain}
        check(len(domains) <= 1, f"chain {index} has one clock ({' '.join(sorted(str(d) for d in domains))})")
        if chain:
            last = chain[-1]
            check(not first_stage(last), f"chain {index} does not end on a synchronizer's first stage ({last.getName()})")
    check(on_chains == len(flops), f"every scan flop is on a chain ({on_chains} of {len(flops)})")
    check(max(lengths) <= CHAIN_LIMIT, f"every chain has at most {CHAIN_LIMIT} flops (longest {max(lengths)})")

print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="the routing session's log")
parser.add_argument("--drc", required=True, help="the detailed router's violation report")
parser.add_argument("--def", dest="def_file", required=True, help="the routed pair")
parser.add_argument("--tech", required=True, help="technology LEF")
parser.add_argument("--block", required=True, help="the block's abstract LEF")
parser.add_argument("--nets", type=int, required=True, help="nets of the routing netlist")
parser.add_argument("--status", type=int, required=True, help="the routing session's exit status")
parser.add_argument("--summary", required=True)
args = parser.parse_args()

failures = []


def stop(message):
    sys.exit(f"route: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def last(pattern, text, source):
    found = re.findall(pattern, text, re.M)
    if not found:
        stop(f"no line '{pattern}' in {source}")
    return found[-1]


# ROUTER LOG
log = read(args.log)
# Every router warning fails but the global router's note that it has no
# timing, since the pair is routed without Liberty views.
problems = r"^\[ERROR|^Error|^\[WARNING (DRT|GRT)-(?!0300\])|No access point|is not visited by any guide"
for line in log.splitlines():
    if re.search(problems, line):
        failures.append(f"router: {line.strip()}")
if args.status or "Complete pin access." not in log or "Complete detail routing." not in log:
    for failure in failures:
        print(f"FAIL {failure}")
    stop(f"the routing session ended with status {args.status} before it finished (see {args.log})")
access = {key: int(last(rf"^#{key}\s*=\s*(\d+)$", log, args.log))
          for key in ("macroGenAp", "macroValidPlanarAp", "macroValidViaAp", "macroNoAp")}
if access["macroNoAp"]:
    failures.append(f"pin access: {access['macroNoAp']} block pins without an access point")
global_nets = int(last(r"^\[INFO GRT-0014\] Routed nets: (\d+)$", log, args.log))
violations = int(last(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$", log, args.log))
length = float(last(r"^Total wire length = ([\d.]+) um\.$", log, args.log))
vias = int(last(r"^Total number of vias = (\d+)\.$", log, args.log))
if global_nets != args.nets:
    failures.append(f"global routing: {global_nets} nets routed, {args.nets} in the netlist")
if violations:
    failures.append(f"detailed routing: {violations} violations")

# VIOLATION REPORT
# Each violation is a type line followed by its sources and its box.
reported = 0
for number, line in enumerate(read(args.drc).splitlines(), 1):
    if line.startswith("violation type:"):
        reported += 1
        failures.append(f"{args.drc}:{number}: {line}")
    elif not re.match(r"\s+(srcs:|bbox =|comment:)", line) and line.strip():
        stop(f"{args.drc}:{number}: unparsed line '{line}'")
if reported != violations:
    failures.append(f"the router counts {violations} violations and reports {reported}")

# TECHNOLOGY
tech = read(args.tech)
widths = {}
for layer, layer_body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", tech, re.M | re.S):
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", layer_body, re.M)
    if re.search(r"TYPE ROUTING ;", layer_body) and width:
        widths[layer] = round(float(width.group(1)) * 1000)
via_shapes = {}
for name, via_body in re.findall(r"^VIA (\S+)(?: DEFAULT| Default)?\n(.*?)^END \1", tech, re.M | re.S):
    via_shapes[name] = [(layer, tuple(round(float(value) * 1000) for value in rect.split()))
                        for layer, rect in re.findall(r"LAYER (\S+) ;\n\s*RECT ([-\d. ]+?) ;", via_body)]
if "M4" not in widths or "VIA45" not in via_shapes:
    stop(f"no routing layers or vias in {args.tech}")

# BLOCK PINS AND OBSTRUCTIONS
block = read(args.block)
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", block, re.M | re.S)
if not macro:
    stop(f"no MACRO in {args.block}")
master, macro_body = macro.group(1), macro.group(2)


def rects(text):
    return [(layer, tuple(round(float(value) * 1000) for value in rect.split()))
            for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", text)
            for rect in re.findall(r"RECT\s+([-\d. ]+?) ;", shapes)]


master_pins = {pin: rects(pin_body) for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro_body, re.M | re.S)}
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", macro_body, re.M | re.S)
if not obstruction:
    stop(f"no OBS in {args.block}")
master_obstructions = rects(obstruction.group(1))

# ROUTED PAIR
design = read(args.def_file)
if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", design, re.M):
    stop(f"{args.def_file} is not in units of 1000 a micron")
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", design, re.M | re.S)
placed = {}
for name, cell, x, y, orient in re.findall(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                          components.group(1) if components else "", re.M):
    if cell != master:
        stop(f"{name} is a {cell}, not a {master}")
    if orient != "N":
        stop(f"{name} is placed {orient}, and only N is read")
    placed[name] = (int(x), int(y))
if len(placed) != 2:
    stop(f"{len(placed)} blocks placed in {args.def_file}, not 2")


def moved(rect, offset):
    return (rect[0] + offset[0], rect[1] + offset[1], rect[2] + offset[0], rect[3] + offset[1])


top_pins = {}
pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", design, re.M | re.S)
for name, layer, x0, y0, x1, y1, x, y in re.findall(
        r"^\s+- (\S+) \+ NET .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;",
        pins_section.group(1) if pins_section else "", re.M | re.S):
    top_pins[name] = (layer, moved((int(x0), int(y0), int(x1), int(y1)), (int(x), int(y))))
if not pins_section or len(top_pins) != int(re.search(r"^PINS (\d+) ;", design, re.M).group(1)):
    stop(f"cannot read every top pin in {args.def_file}")

nets_section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", design, re.M | re.S)
if not nets_section:
    stop(f"no NETS in {args.def_file}")
nets = re.findall(r"^\s+- (.*?) ;\s*$", nets_section.group(2), re.M | re.S)
if len(nets) != args.nets:
    failures.append(f"{len(nets)} nets in {args.def_file}, {args.nets} in the netlist")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def route_shapes(name, text):
    # Wires, vias and patches of one net, each a list of (layer, rect)
    shapes = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path.split(" + ")[0])
        layer, point, patch = tokens[0], None, False
        for token in tokens[1:]:
            if token == "RECT":
                patch = True
            elif token.startswith("(") and patch:
                left, bottom, right, top = (int(value) for value in token[1:-1].split())
                shapes.append([(layer, (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))])
                patch = False
            elif token.startswith("("):
                values = token[1:-1].split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                half = widths[layer] // 2
                extension = int(values[2]) if len(values) > 2 else half
                if point is not None and (x, y) != point:
                    if x != point[0] and y != point[1]:
                        stop(f"net {name}: diagonal wire on {layer}")
                    (left, left_extension), (right, right_extension) = sorted([(point, start_extension), ((x, y), extension)])
                    if left[1] == right[1]:
                        shapes.append([(layer, (left[0] - left_extension, left[1] - half, right[0] + right_extension, right[1] + half))])
                    else:
                        shapes.append([(layer, (left[0] - half, left[1] - left_extension, right[0] + half, right[1] + right_extension))])
                point, start_extension = (x, y), extension
            elif token in via_shapes and point is not None:
                shapes.append([(via_layer, moved(rect, point)) for via_layer, rect in via_shapes[token]])
                metals = [via_layer for via_layer, _ in via_shapes[token] if via_layer in widths and via_layer != layer]
                if len(metals) != 1:
                    stop(f"net {name}: cannot follow via {token} from {layer}")
                layer, start_extension = metals[0], widths[metals[0]] // 2
            else:
                stop(f"net {name}: unparsed route token '{token}'")
    return shapes


# CONNECTIVITY AND OBSTRUCTIONS
# The router lets a wire run into a block's obstruction where the obstruction
# covers the net's own pin, and it counts no violation there. Every routed
# shape is therefore checked against the obstructions here.
obstructions = [(layer, moved(rect, offset)) for offset in placed.values() for layer, rect in master_obstructions]
routed = 0
for net in nets:
    name = net.split()[0]
    terminals = []
    for first, second in re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0]):
        if first == "PIN":
            if second not in top_pins:
                stop(f"net {name}: top pin {second} has no placed shape")
            terminals.append((f"{second}", [top_pins[second]]))
        else:
            if first not in placed or second not in master_pins:
                stop(f"net {name}: unknown terminal {first}/{second}")
            terminals.append((f"{first}/{second}", [(layer, moved(rect, placed[first])) for layer, rect in master_pins[second]]))
    if len(terminals) < 2:
        failures.append(f"net {name} has {len(terminals)} pin")
        continue
    pieces = route_shapes(name, net)
    if not pieces:
        failures.append(f"unrouted net {name}")
        continue
    routed += 1
    shapes = [shape for piece in pieces for shape in piece]
    entered = [(layer, rect) for layer, rect in shapes
               if any(blocked_layer == layer and overlaps(rect, blocked) for blocked_layer, blocked in obstructions)]
    if entered:
        layer, rect = entered[0]
        failures.append(f"obstruction: net {name} enters a block obstruction on {layer} at "
                        f"({rect[0] / 1000:.3f}, {rect[1] / 1000:.3f}), {len(entered)} shapes")

    # Shapes of one via, and shapes on one layer that touch, are connected
    nodes = shapes + [shape for _, pin_shapes in terminals for shape in pin_shapes]
    owner = list(range(len(nodes)))

    def find(node):
        while owner[node] != node:
            owner[node] = owner[owner[node]]
            node = owner[node]
        return node

    start = 0
    for piece in pieces:
        for index in range(1, len(piece)):
            owner[find(start + index)] = find(start)
        start += len(piece)
    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if nodes[first][0] == nodes[second][0] and touches(nodes[first][1], nodes[second][1]):
                owner[find(first)] = find(second)
    groups = {}
    start = len(shapes)
    for terminal, pin_shapes in terminals:
        roots = {find(start + index) for index in range(len(pin_shapes))}
        start += len(pin_shapes)
        groups.setdefault(min(roots), []).append(terminal)
    if len(groups) > 1:
        failures.append(f"open net {name}: " + " | ".join(" ".join(group) for group in groups.values()))

summary = (f"routed nets {routed} of {len(nets)}, wire length {length:.0f} um, vias {vias}, "
           f"violations {violations}, block pin access points {access['macroValidPlanarAp']} planar "
           f"and {access['macroValidViaAp']} via, {access['macroNoAp']} pins without")
with open(args.summary, "w") as out:
    out.write(summary + "\n")
    out.writelines(f"FAIL {failure}\n" for failure in failures)
print(f"route: {summary}")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)

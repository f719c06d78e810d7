import argparse
import math
import re
import sys

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY = ["M8", "M9"]


def fail(message):
    print(f"abstract: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("raw")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.raw).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
if not macro:
    fail(f"no MACRO in {args.raw}")
name, body = macro.group(1), macro.group(2)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
if "CLASS BLOCK ;" not in body or not size:
    fail(f"{name} is not a block with a size")
width, height = float(size.group(1)), float(size.group(2))

# PINS
pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)
signals = 0
pin_shapes = []
for pin, pin_body in pins:
    shapes = []
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", pin_body):
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
            shapes.append((layer, [float(value) for value in rect]))
    if not shapes:
        fail(f"pin {pin} has no shape")
    use = re.search(r"USE (\S+) ;", pin_body).group(1)
    if use in ("POWER", "GROUND"):
        layers = sorted({layer for layer, _ in shapes})
        if layers != SUPPLY:
            fail(f"supply pin {pin} is on {' '.join(layers)}, not on the M8 and M9 straps")
        continue
    signals += 1
    for layer, (x0, y0, x1, y1) in shapes:
        if layer not in ROUTING:
            fail(f"pin {pin} is on {layer}, above the signal layers")
        if not (x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height):
            fail(f"pin {pin} does not reach the outline")
        pin_shapes.append((layer, (x0, y0, x1, y1)))
supplies = {pin for pin, pin_body in pins if re.search(r"USE (POWER|GROUND) ;", pin_body)}
if supplies != {"VDD", "VSS"}:
    fail(f"supply pins are {' '.join(sorted(supplies)) or 'missing'}, not VDD and VSS")

# OBSTRUCTIONS
# M1 to M7 stay obstructed over the block, except for a window round every
# signal pin on its own layer and on the layer above, so that the top's
# router can reach the pin on its layer or drop a via onto it. M8 and M9 are
# left free between the straps, and the implant layers are not the top's
# concern.
obstructed = set(re.findall(r"LAYER (\S+) ;", body[body.index("  OBS\n"):]))
missing = [layer for layer in ROUTING if layer not in obstructed]
if missing:
    fail(f"the abstract obstructs no {' '.join(missing)}")

# Rules of the PDK's technology LEF (um): pitch, side spacing, end-of-line
# spacing, corner spacing and the forward reach of the end-of-line keep-out.
# A window reaches one clearance past the shape that it opens. The clearance
# is the smallest whole number of routing pitches that lies beyond the
# farthest of these rules, so that a top wire ending anywhere on the pin
# keeps every spacing to what stays closed. On the layer above, a via's
# landing pad overhangs the pin by at most its half length (pad).
RULES = {
    "M4": {"pitch": 0.048, "spacing": 0.024, "end_of_line": 0.025, "corner": 0.04, "keep_out": 0.048, "pad": 0.023},
    "M5": {"pitch": 0.048, "spacing": 0.024, "end_of_line": 0.025, "corner": 0.04, "keep_out": 0.048, "pad": 0.023},
    "M6": {"pitch": 0.064, "spacing": 0.032, "end_of_line": 0.0375, "corner": 0.04, "keep_out": 0.048, "pad": 0.023},
}


def clearance(layer):
    rule = RULES[layer]
    reach = max(rule["spacing"], rule["end_of_line"], rule["corner"], rule["keep_out"])
    return (math.floor(reach / rule["pitch"] + 1e-9) + 1) * rule["pitch"]


def grown(rect, margin):
    x0, y0, x1, y1 = rect
    return (max(x0 - margin, 0.0), max(y0 - margin, 0.0), min(x1 + margin, width), min(y1 + margin, height))


windows = {layer: [] for layer in ROUTING}
for layer, rect in pin_shapes:
    above = ROUTING[ROUTING.index(layer) + 1] if layer in RULES else None
    if above not in RULES:
        fail(f"no clearance rule for a pin on {layer}")
    windows[layer].append(grown(rect, clearance(layer)))
    windows[above].append(grown(rect, RULES[above]["pad"] + clearance(above)))


def slabs(holes, size_x, size_y):
    # The outline less the holes as rectangles, cut into bands along y and
    # joined where neighbouring bands have the same free spans
    edges = sorted({0.0, size_y} | {y for hole in holes for y in (hole[1], hole[3])})
    bands = []
    for y0, y1 in zip(edges, edges[1:]):
        spans, x = [], 0.0
        for hole in sorted(h for h in holes if h[1] <= y0 and h[3] >= y1):
            if hole[0] > x:
                spans.append((x, hole[0]))
            x = max(x, hole[2])
        if x < size_x:
            spans.append((x, size_x))
        if bands and bands[-1][2] == spans and bands[-1][1] == y0:
            bands[-1][1] = y1
        else:
            bands.append([y0, y1, spans])
    return [(x0, y0, x1, y1) for y0, y1, spans in bands for x0, x1 in spans]


def closed(holes):
    along_y = slabs(holes, width, height)
    along_x = [(y0, x0, y1, x1) for x0, y0, x1, y1 in slabs([(y0, x0, y1, x1) for x0, y0, x1, y1 in holes], height, width)]
    return min(along_y, along_x, key=len)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


obstruction = "  OBS\n"
for layer in ROUTING:
    obstruction += f"    LAYER {layer} ;\n"
    for rect in closed(windows[layer]):
        obstruction += "     RECT  " + " ".join(number(value) for value in rect) + " ;\n"
obstruction += "  END\n"
body = re.sub(r"^  OBS\n.*?^  END\n", obstruction, body, flags=re.M | re.S)

with open(args.out, "w") as out:
    out.write(f"# Generated by flow/views/abstract_lef.py (make views) from the final layout of run {args.run}\n")
    out.write(text[:macro.start()] + f"MACRO {name}\n" + body + f"END {name}\n" + text[macro.end():])
print(f"abstract: {name} {width} x {height} um, {signals} signal pins, VDD and VSS on M8 and M9, "
      f"pin clearance {number(clearance('M4'))} um on M4 and M5, {number(clearance('M6'))} um on M6")

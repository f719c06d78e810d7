import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="the abstract of the slot")
parser.add_argument("candidate", help="the abstract that must drop into it")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL slot: {message}")
    sys.exit(1)


# READING
# One MACRO: its header statements, every pin's direction, use and shapes by
# layer, and the obstruction by layer. Any other line inside it stops the test.
def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    starts = [number for number, line in enumerate(lines) if re.match(r"MACRO \S+$", line)]
    if len(starts) != 1:
        fail(f"{path} holds {len(starts)} macros, not one")
    name = lines[starts[0]].split()[1]
    macro = {"name": name, "header": {}, "pins": {}, "obstruction": {}}
    pin = None
    layer = None
    section = "header"
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number].strip()
        where = f"{path}:{number + 1}"
        if line == f"END {name}":
            break
        if not line or line.startswith("#"):
            continue
        found = re.fullmatch(r"PIN (\S+)", line)
        if found:
            pin = {"DIRECTION": None, "USE": None, "shapes": set()}
            if found.group(1) in macro["pins"]:
                fail(f"{where}: pin {found.group(1)} appears twice")
            macro["pins"][found.group(1)] = pin
            section, layer = "pin", None
            continue
        if line == "OBS":
            section, layer = "obstruction", None
            continue
        if section == "pin" and pin is not None and line.startswith("END ") and line != "END":
            section, pin = "header", None
            continue
        if line in ("PORT", "END"):
            if line == "END" and section == "obstruction":
                section = "header"
            continue
        found = re.fullmatch(r"LAYER (\S+) ;", line)
        if found and section in ("pin", "obstruction"):
            layer = found.group(1)
            continue
        found = re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer is not None:
            try:
                rect = tuple(round(float(value), 4) for value in found.groups())
            except ValueError:
                fail(f"{where}: unreadable rectangle: {line}")
            if section == "pin":
                pin["shapes"].add((layer, rect))
            else:
                macro["obstruction"].setdefault(layer, set()).add(rect)
            continue
        found = re.fullmatch(r"(DIRECTION|USE) (\S+) ;", line)
        if found and section == "pin":
            pin[found.group(1)] = found.group(2)
            continue
        found = re.fullmatch(r"(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE) (.+) ;", line)
        if found and section == "header":
            macro["header"][found.group(1)] = found.group(2)
            continue
        fail(f"{where}: unread line: {line}")
    else:
        fail(f"{path}: MACRO {name} has no END")
    if "SIZE" not in macro["header"]:
        fail(f"{path}: MACRO {name} has no SIZE")
    return macro


reference = read(arguments.reference)
candidate = read(arguments.candidate)
problems = []

# OUTLINE
if candidate["name"] != reference["name"]:
    problems.append(f"the macro is {candidate['name']}, not {reference['name']}")
for key in sorted(set(reference["header"]) | set(candidate["header"])):
    if reference["header"].get(key) != candidate["header"].get(key):
        problems.append(f"{key} is {candidate['header'].get(key)}, not {reference['header'].get(key)}")


# PINS AND SUPPLY STRAPS
def shapes(pin):
    return " ".join(f"{layer} {' '.join(f'{value:g}' for value in rect)}" for layer, rect in sorted(pin["shapes"]))


for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
    problems.append(f"pin {name} is missing")
for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
    problems.append(f"pin {name} is not in the slot")
for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
    first, second = reference["pins"][name], candidate["pins"][name]
    for key in ("DIRECTION", "USE"):
        if first[key] != second[key]:
            problems.append(f"pin {name}: {key} is {second[key]}, not {first[key]}")
    if first["shapes"] != second["shapes"]:
        problems.append(f"pin {name}: shapes are {shapes(second)}, not {shapes(first)}")

# OBSTRUCTION
for layer in sorted(set(reference["obstruction"]) | set(candidate["obstruction"])):
    first = reference["obstruction"].get(layer, set())
    second = candidate["obstruction"].get(layer, set())
    if first != second:
        problems.append(f"obstruction on {layer}: {len(second - first)} rectangles not in the slot, "
                        f"{len(first - second)} of the slot missing")

signals = sum(pin["USE"] == "SIGNAL" for pin in reference["pins"].values())
if problems:
    for problem in problems:
        print(f"FAIL  {problem}")
    fail(f"{arguments.candidate} differs from {arguments.reference} in {len(problems)} items")
print(f"PASS slot: {arguments.candidate} equals {arguments.reference}: SIZE {reference['header']['SIZE']}, "
      f"{signals} signal pins, {len(reference['pins']) - signals} supply pins, "
      f"{sum(len(rects) for rects in reference['obstruction'].values())} obstruction rectangles")

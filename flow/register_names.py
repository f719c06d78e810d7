#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["netlist_name", "cell", "kind", "rtl_name", "origin"]
PRIVATE = re.compile(r"^_\d+_$")


class Refused(Exception):
    pass


# MAP FILE
# Every private instance of the synthesized netlist has a row, so that a
# reader can tell a logic cell from a register whose row is missing.
def write_map(file, netlist, rows):
    with open(file, "w") as handle:
        handle.write(f"# Register names of {netlist}, written by flow/register_names.py\n")
        handle.write("\t".join(HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def read_map(file):
    try:
        lines = Path(file).read_text().splitlines()
    except OSError as error:
        raise Refused(f"cannot read the register name map {file} ({error.strerror})")
    body = [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]
    if not lines or not lines[0].startswith("# Register names of ") or not body or body[0][1].split("\t") != HEADER:
        raise Refused(f"{file}: not a register name map of flow/register_names.py")
    names = {}
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not PRIVATE.match(fields[0]) or \
                fields[2] not in ("register", "clock gate", "logic"):
            raise Refused(f"{file}:{number}: cannot parse '{line[:80]}'")
        if fields[2] != "logic" and fields[3] == "-":
            raise Refused(f"{file}:{number}: {fields[2]} {fields[0]} has no RTL name")
        names[fields[0]] = {"cell": fields[1], "kind": fields[2], "rtl": fields[3], "origin": fields[4]}
    if not names:
        raise Refused(f"{file}: no rows")
    return names


class Names:
    """RTL names of private registers, read when the first private name turns up."""

    def __init__(self, file):
        self.file = file
        self.names = None

    def lookup(self, instance):
        if not PRIVATE.match(instance):
            return None
        if self.file is None:
            raise Refused(f"{instance} has a private name, and no register name map was given "
                          f"(make register-names)")
        if self.names is None:
            self.names = read_map(self.file)
        row = self.names.get(instance)
        if row is None:
            raise Refused(f"{self.file} has no row for {instance}")
        return row

    def pin(self, pin):
        """The pin or port as 'RTL name (netlist name)' where its instance is private."""
        instance = pin.rsplit("/", 1)[0]
        row = self.lookup(instance)
        if row is None or row["kind"] == "logic":
            return pin
        return f"{row['rtl']} ({pin})"


# REPLICA SCRIPT
# The synthesis script runs unchanged, with three dumps added: the memories
# before they are mapped to cells, the registers once renamed, and the netlist
# again with yosys's own private names.
def replica(arguments):
    work = Path(arguments.work).resolve()
    text = Path(arguments.synth_script).read_text().splitlines()
    dumps = {
        r"synth -flatten .* -run :fine\b.*": f"tee -q -o {work}/memories.il dump t:\\$mem_v2 w:*",
        r"renames -wire t:\*DFF\*": f"tee -q -o {work}/registers.il dump t:\\$_*DFF*",
        r"write_verilog -nohex -nodec \$::env\(RESULTS_DIR\)/1_2_yosys\.v":
            f"write_verilog -nohex -nodec -norename {work}/netlist_private.v",
    }
    out = []
    for line in text:
        out.append(line)
        for pattern, dump in dumps.items():
            if re.fullmatch(pattern, line.strip()):
                out.append(dump)
    for pattern, dump in dumps.items():
        if sum(1 for line in out if line == dump) != 1:
            raise Refused(f"{arguments.synth_script}: no single line '{pattern}' to dump after")
    (work / "replica.tcl").write_text("\n".join(out) + "\n")


# RTLIL
SIGNAL = re.compile(r"\{|\}|\d+'[01xzm-]*|(?:\\|\$)\S+(?: \[\d+(?::\d+)?\])?")


def bits(text, wires):
    """The bits of an RTLIL signal, least significant first, as (wire, index in wire)."""
    parts = []
    for word in SIGNAL.findall(text):
        if word in ("{", "}"):
            continue
        constant = re.fullmatch(r"(\d+)'([01xzm-]*)", word)
        if constant:
            parts.append([("const", value) for value in reversed(constant.group(2))])
            continue
        name, _, select = word.partition(" ")
        if select:
            low, _, high = select.strip("[]").partition(":")
            low, high = (int(high), int(low)) if high else (int(low), int(low))
        elif name in wires:
            low, high = 0, wires[name]["width"] - 1
        else:
            raise Refused(f"no declaration of wire {name}")
        parts.append([(name, index) for index in range(low, high + 1)])
    # A concatenation lists its most significant part first.
    return [bit for part in reversed(parts) for bit in part]


def read_rtlil(file, modules=None):
    """Wires and cells of each module, or of the named modules only. A dump
    without module lines goes to module ''."""
    design = {}
    module = design.setdefault("", {"wires": {}, "cells": []}) if modules is None else None
    attributes = {}
    cell = None
    with open(file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = None if modules is not None and words[1] not in modules else \
                    design.setdefault(words[1], {"wires": {}, "cells": []})
                attributes = {}
            elif module is None:
                continue
            elif words[0] == "attribute":
                attributes[words[1]] = line.split(None, 2)[2].strip().strip('"')
            elif words[0] == "wire":
                options = words[1:-1]
                wire = {"width": 1, "offset": 0, "upto": "upto" in options}
                for key in ("width", "offset"):
                    if key in options:
                        wire[key] = int(options[options.index(key) + 1])
                module["wires"][words[-1]] = wire
                attributes = {}
            elif words[0] == "cell":
                cell = {"type": words[1], "name": words[2], "src": attributes.get("\\src", ""),
                        "parameters": {}, "connections": {}}
                module["cells"].append(cell)
                attributes = {}
            elif words[0] == "parameter" and cell is not None:
                cell["parameters"][words[1]] = line.split(None, 2)[2].strip()
            elif words[0] == "connect" and cell is not None:
                cell["connections"][words[1]] = line.split(None, 2)[2].strip()
            elif words[0] == "end":
                cell = None
    return design


def rtl_bit(wires, name, index):
    wire = wires[name]
    position = wire["offset"] + (wire["width"] - 1 - index if wire["upto"] else index)
    return name.lstrip("\\") if wire["width"] == 1 else f"{name.lstrip(chr(92))}[{position}]"


# MEMORY READ PORTS
# memory_dff merges a register that feeds a read address into the read port,
# and memory_map later gives it back as a register named after the memory,
# <memory>$rdreg[<port>]$q. The register holds the address that the RTL reads
# with, so it takes the name of that address signal.
def read_ports(memories):
    ports = {}
    for cell in memories["cells"]:
        if cell["type"] != "$mem_v2":
            continue
        memory = cell["parameters"]["\\MEMID"].strip('"').replace("\\\\", "\\")
        count = int(cell["parameters"]["\\RD_PORTS"])
        width = int(cell["parameters"]["\\WIDTH"])
        abits = int(cell["parameters"]["\\ABITS"])
        wide = cell["parameters"]["\\RD_WIDE_CONTINUATION"].split("'")[1][::-1] if count else ""
        data = bits(cell["connections"]["\\RD_DATA"], memories["wires"])
        address = bits(cell["connections"]["\\RD_ADDR"], memories["wires"])
        starts = [index for index in range(count) if wide[index] == "0"]
        for port, start in enumerate(starts):
            end = starts[port + 1] if port + 1 < len(starts) else count
            ports[(memory, port)] = {"data": data[start * width:end * width], "address": address[start * abits:end * abits],
                                     "wide": end - start > 1, "abits": abits, "src": cell["src"]}
    return ports


def instance_of(flat, instances):
    name = flat[len("$flatten"):] if flat.startswith("$flatten\\") else flat
    for path in sorted(instances, key=len, reverse=True):
        if path and name.startswith("\\" + path + "."):
            local = name[len(path) + 2:]
            return path, local if local.startswith("$") else "\\" + local
    if "" in instances:
        return "", name
    raise Refused(f"no module instance holds {flat}")


def address_names(memory, port, ports, canonical, instances):
    found = ports.get((memory, port))
    if found is None:
        raise Refused(f"no read port {port} of memory {memory} before memory mapping")
    if found["wide"] or any(bit[0] == "const" for bit in found["address"]):
        raise Refused(f"read port {port} of {memory} is wide or has constant address bits")
    wire = {bit[0] for bit in found["data"]}
    if len(wire) != 1:
        raise Refused(f"read port {port} of {memory} reads into more than one wire")
    path, local = instance_of(wire.pop(), instances)
    module = canonical[instances[path]]
    reads = [cell for cell in module["cells"]
             if cell["type"] == "$memrd_v2" and cell["connections"]["\\DATA"] == local]
    if len(reads) != 1:
        raise Refused(f"{len(reads)} reads of {memory} into {path}.{local.lstrip(chr(92))} in the RTL")
    read = reads[0]
    address = bits(read["connections"]["\\ADDR"], module["wires"])
    if len(address) != found["abits"]:
        raise Refused(f"the read of {memory} at {read['src']} has {len(address)} address bits")
    source = source_of(read["src"])
    names = []
    for name, index in address:
        if name == "const" or name.startswith("$"):
            names.append((f"{memory.lstrip(chr(92))} read address bit {len(names)}", source))
        else:
            names.append((f"{path}.{rtl_bit(module['wires'], name, index)}".lstrip("."), source))
    return names


def source_of(src):
    first = src.split("|")[0]
    found = re.search(r"(rtl/[^:/]+\.sv):(\d+)", first)
    return f"{found.group(1)}:{found.group(2)}" if found else "-"


# NETLISTS
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |[A-Za-z_][\w$]*) \($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


def instances(file):
    found = []
    current = None
    with open(file) as handle:
        for line in handle:
            header = INSTANCE.match(line)
            if header:
                current = {"cell": header.group(1), "name": header.group(2).strip().lstrip("\\"), "pins": {}}
                found.append(current)
                continue
            pin = PIN.match(line)
            if pin and current is not None:
                current["pins"][pin.group(1)] = pin.group(2).strip()
            elif line.startswith("  );"):
                current = None
    return found


def compare(real, replica):
    with open(real) as first, open(replica) as second:
        for number, (left, right) in enumerate(zip(first, second), 1):
            if left != right:
                raise Refused(f"the replica netlist {replica} differs from {real} at line {number}")
        if first.readline() or second.readline():
            raise Refused(f"the replica netlist {replica} and {real} differ in length")


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def build(arguments):
    work = Path(arguments.work)
    compare(arguments.netlist, arguments.replica_netlist)
    named = instances(arguments.netlist)
    private = instances(work / "netlist_private.v")
    if len(named) != len(private):
        raise Refused(f"{len(named)} instances in {arguments.netlist}, {len(private)} with private names")

    # ORIGINAL NAMES
    registers = {cell["name"]: cell for cell in read_rtlil(work / "registers.il")[""]["cells"]}
    memories = read_rtlil(work / "memories.il")[""]
    canonical_modules = {}
    with open(arguments.rtlil) as handle:
        for line in handle:
            found = re.match(r"^module (\\\S+\$" + re.escape(arguments.top) + r"\.(\S+))$", line)
            if found:
                canonical_modules[found.group(2)] = found.group(1)
            elif line.strip() == f"module \\{arguments.top}":
                canonical_modules[""] = "\\" + arguments.top
    canonical = read_rtlil(arguments.rtlil, set(canonical_modules.values()))
    ports = read_ports(memories)

    rows = {}
    for instance, original in zip(named, private):
        if instance["cell"] != original["cell"]:
            raise Refused(f"{instance['name']} is {instance['cell']}, {original['cell']} with its private name")
        if not PRIVATE.match(instance["name"]):
            continue
        kind = kind_of(instance["cell"])
        rows[instance["name"]] = [instance["name"], instance["cell"], kind, "-", "-"]
        if kind != "register":
            continue
        cell = registers.get(original["name"])
        if cell is None:
            raise Refused(f"register {instance['name']} ({original['name']}) was not in the design at renaming")
        output = cell["connections"].get("\\Q", "")
        found = re.fullmatch(r"\$(\\\S+)\$rdreg\[(\d+)\]\$q(?: \[(\d+)\])?", output)
        if not found:
            raise Refused(f"register {instance['name']} drives {output}, which no rule names")
        memory, port, bit = found.group(1), int(found.group(2)), int(found.group(3) or 0)
        name, source = address_names(memory, port, ports, canonical, canonical_modules)[bit]
        rows[instance["name"]][3:] = [name, f"copy of the register behind the read address of "
                                             f"{memory.lstrip(chr(92))}, {source}"]

    # CLOCK GATES
    # A gate takes the names of the signals whose registers it clocks.
    rtl = {}
    for instance in named:
        if kind_of(instance["cell"]) == "register":
            row = rows.get(instance["name"])
            rtl[instance["name"]] = row[3] if row else re.sub(r"\$_\w+_$", "", instance["name"])
    gated = defaultdict(lambda: defaultdict(list))
    for instance in named:
        if kind_of(instance["cell"]) == "register":
            signal, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", rtl[instance["name"]]).groups()
            gated[instance["pins"].get("CLK")][signal].append(int(index) if index else None)
    for instance in named:
        row = rows.get(instance["name"])
        if row is None or row[2] != "clock gate":
            continue
        signals = gated.get(instance["pins"].get("GCLK"))
        if not signals:
            raise Refused(f"clock gate {instance['name']} clocks no register")
        count = sum(len(indices) for indices in signals.values())
        names = sorted(signals)
        if len(names) == 1 and None not in signals[names[0]] and len(signals[names[0]]) > 1:
            indices = sorted(signals[names[0]])
            if indices == list(range(indices[0], indices[-1] + 1)):
                names = [f"{names[0]}[{indices[-1]}:{indices[0]}]"]
        shown = ", ".join(names[:2]) + (f" and {len(names) - 2} more" if len(names) > 2 else "")
        row[3:] = [f"gate of {shown}", f"clock gate of {count} registers"]

    write_map(arguments.out, arguments.netlist, rows.values())
    counts = defaultdict(int)
    for row in rows.values():
        counts[row[2]] += 1
    print(f"register_names: {counts['register']} registers, {counts['clock gate']} clock gates and "
          f"{counts['logic']} logic cells with private names in {arguments.out}")
    for row in rows.values():
        if row[2] == "register":
            print(f"  {row[0]}  {row[3]}  ({row[4]})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("replica", help="write the replica synthesis script into the work folder")
    command.add_argument("--synth-script", required=True)
    command.add_argument("--work", required=True)
    command = commands.add_parser("map", help="check the replica netlist and write the name map")
    command.add_argument("--netlist", required=True, help="the flow's synthesized netlist")
    command.add_argument("--rtlil", required=True, help="the flow's 1_1_yosys_canonicalize.rtlil")
    command.add_argument("--replica-netlist", required=True, help="the same netlist from the replica run")
    command.add_argument("--work", required=True)
    command.add_argument("--top", default="scrb")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        replica(arguments) if arguments.command == "replica" else build(arguments)
    except Refused as error:
        sys.exit(f"register_names: {error}")
    except (OSError, KeyError) as error:
        sys.exit(f"register_names: {error}")


if __name__ == "__main__":
    main()

import argparse
import collections
import json
import os
import re
import sys

import odb

CLOCK_TREE_PREFIXES = ("clkbuf_", "delaybuf_", "sram_clock_")
# Buffers that the tree builder or repair put on clock nets under other names
CLOCK_REPEATERS = set()
REPAIR_PREFIXES = ("input", "output", "place", "wire", "load_slew", "rebuffer", "split")
MIN_GATE_BITS = 16
TOLERANCE = 0.01
ENABLE_TYPE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def plain(name):
    return name.replace("\\", "")


def require(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith(("FILLER", "DECAP")):
        return "fill"
    if cell.startswith("TAPCELL") or name.startswith(("TAP", "PHY_EDGE_ROW")):
        return "tap"
    if cell.startswith("TIE"):
        return "tie"
    if name.startswith("clkload"):
        return "clock dummy load"
    if name.startswith(CLOCK_TREE_PREFIXES) or name in CLOCK_REPEATERS:
        return "clock buffer"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("SDFH", "DFF", "DHL", "DLL")):
        return "register"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(REPAIR_PREFIXES) and cell.startswith(("BUF", "INV", "CKINV", "HB")):
        return "other buffer or inverter"
    return "logic"


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)] if match else "none"


def drive_of(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def write_table(path, header, rows):
    with open(path, "w") as table:
        table.write("# written by flow/breakdown.py\n")
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(format_cell(value) for value in row) + "\n")


def format_cell(value):
    if isinstance(value, float):
        return f"{value:.4f}"
    return str(value)


def check_close(label, ours, theirs, lines):
    difference = ours - theirs
    relative = abs(difference) / abs(theirs) if theirs else abs(difference)
    lines.append(f"{label}: {ours:.4f} against {theirs:.4f}, difference {difference:+.4f} ({100 * relative:.3f}%)")
    if relative > TOLERANCE:
        fail(f"{label} does not reconcile: {ours:.4f} against {theirs:.4f} ({100 * relative:.2f}%)")


# INPUT READERS
def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path} line 1: unexpected header '{header}'")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed line '{line.rstrip()[:80]}'")
            if abs(sum(power[:3]) - power[3]) > 1e-6 * max(abs(power[3]), 1e-12):
                fail(f"{path} line {number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], power[:3])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_registers(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if len(header) != 8 or header[0] != "instance":
            fail(f"{path} line 1: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = [float(value) for value in fields[2:8]]
                if len(fields) != 8:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number}: unparsed line '{line.rstrip()[:80]}'")
    if not rows:
        fail(f"{path}: no registers")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_net_caps(path, wanted):
    names = {}
    caps = {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                    key, name = line.split(None, 1)
                    names[key] = plain(name.strip())
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                name = names.get(key, plain(key))
                if name in wanted:
                    caps[name] = float(cap)
    return caps


# CLOCK NETWORK
def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def trace_clocks(block):
    sinks = {}        # register or SRAM name: (root, gate name or None)
    tree = {}         # clock buffer name: output net
    loads = []
    roots = [bterm for bterm in block.getBTerms() if bterm.getName() in ("core_clk", "ring_clk")]
    if len(roots) != 2:
        fail("core_clk and ring_clk ports not found in the layout")
    for bterm in roots:
        pending = [(bterm.getNet(), None)]
        while pending:
            net, gate = pending.pop()
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                name = plain(inst.getName())
                kind = kind_of(name, inst.getMaster().getName())
                pin = iterm.getMTerm().getName()
                if kind == "clock gate" and pin == "CLK":
                    pending.append((output_net(inst), name))
                elif kind in ("register", "SRAM") and pin in ("CLK", "clk"):
                    sinks[name] = (bterm.getName(), gate)
                elif kind == "clock dummy load":
                    loads.append(name)
                elif kind == "clock buffer":
                    following = output_net(inst)
                    tree[name] = following
                    if following is not None:
                        pending.append((following, gate))
                else:
                    fail(f"clock net {plain(net.getName())} reaches {name} pin {pin}, which is not a clock cell")
    return sinks, tree, loads


def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "scrb"


def signal_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # INPUTS
    report_path = require(os.path.join(args.signoff_dir, "report.json"))
    instances_path = require(os.path.join(args.signoff_dir, "power", "instances.tsv"))
    activity_path = require(os.path.join(args.signoff_dir, "activity", "activity.tcl"))
    spef_path = require(os.path.join(args.signoff_dir, "parasitics", "TT.spef"))
    figures = json.load(open(report_path))["figures"]
    needed = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "internal_power_mw", "switching_power_mw",
              "leakage_power_mw", "cell_area_um2", "workload_ns", "period_core_clk_ns", "period_ring_clk_ns")
    for key in needed:
        if key not in figures:
            fail(f"{report_path}: no figure {key}")
    instances = read_instances(instances_path)
    registers = read_registers(require(args.registers))
    os.makedirs(args.out, exist_ok=True)
    activity = read_activity(activity_path)

    db = odb.dbDatabase.create()
    odb.read_db(db, require(args.layout))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("BUF"):
            source = inst.findITerm("A")
            if source is not None and source.getNet() is not None and source.getNet().getSigType() == "CLOCK":
                CLOCK_REPEATERS.add(plain(inst.getName()))

    # POWER BY GROUP
    groups = collections.OrderedDict()
    order = ["clock buffers", "clock dummy loads", "clock gates", "register clock pins",
             "registers", "combinational logic", "hold buffers", "other buffers and inverters",
             "tie cells", "SRAMs"]
    for group in order:
        groups[group] = [0, 0.0, 0.0, 0.0]
    group_of_kind = {"clock buffer": "clock buffers", "clock dummy load": "clock dummy loads",
                     "clock gate": "clock gates", "register": "registers", "logic": "combinational logic",
                     "hold buffer": "hold buffers", "other buffer or inverter": "other buffers and inverters",
                     "tie": "tie cells", "SRAM": "SRAMs"}
    kinds = {}
    for name, (cell, power) in instances.items():
        kind = kind_of(name, cell)
        kinds[name] = kind
        if kind in ("fill", "tap"):
            if any(power):
                fail(f"{name} ({cell}) is a {kind} cell with power")
            continue
        row = groups[group_of_kind[kind]]
        row[0] += 1
        for index in range(3):
            row[index + 1] += power[index] * 1e3

    register_names = [name for name, kind in kinds.items() if kind == "register"]
    if set(register_names) != set(registers):
        fail(f"{args.registers} and {instances_path} name different registers")
    session = [sum(registers[name][index] for name in register_names) * 1e3 for index in range(6)]
    signoff_registers = groups["registers"][1:]
    for index, part in enumerate(("internal", "switching", "leakage")):
        if signoff_registers[index] > 1e-3:
            check_close(f"register {part} power of our own session on the workload, mW",
                        session[index], signoff_registers[index], lines)
    clock_pin = session[3]
    groups["register clock pins"] = [len(register_names), clock_pin, 0.0, 0.0]
    groups["registers"][1] -= clock_pin

    macro_rows = sum(groups["SRAMs"][1:])
    logic_figure = figures["power_mw"] - figures["macro_power_mw"]
    logic_total = sum(sum(row[1:]) for group, row in groups.items() if group != "SRAMs")
    check_close("logic power, mW (every row but the SRAMs, against power_mw less macro_power_mw)",
                logic_total, logic_figure, lines)
    for index, part in enumerate(("internal", "switching", "leakage")):
        ours = sum(row[index + 1] for row in groups.values())
        check_close(f"{part} power of every row, mW", ours, figures[f"{part}_power_mw"], lines)
    clock_network = sum(sum(groups[group][1:]) for group in ("clock buffers", "clock dummy loads", "clock gates"))
    lines.append(f"clock buffers, dummy loads and gates {clock_network:.4f} mW against clock_power_mw "
                 f"{figures['clock_power_mw']:.4f}, difference {clock_network - figures['clock_power_mw']:+.4f}")
    lines.append(f"SRAM rows {macro_rows:.4f} mW against macro_power_mw {figures['macro_power_mw']:.4f}, "
                 f"difference {macro_rows - figures['macro_power_mw']:+.4f}")

    rows = []
    for group, (cells, internal, switching, leakage) in groups.items():
        rows.append([group, cells, internal, switching, leakage, internal + switching + leakage])
    rows.append(["logic total", sum(row[1] for row in rows[:-1]) - len(register_names),
                 *[sum(row[index] for row in rows[:-1]) for index in range(2, 6)]])
    rows.append(["SRAMs, sign-off's view", 4, "", "", "", figures["macro_power_mw"]])
    rows.append(["total, sign-off's figures", "", "", "", "", logic_total + figures["macro_power_mw"]])
    write_table(os.path.join(args.out, "power_groups.tsv"),
                ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], rows)

    # AREA
    area = collections.OrderedDict((kind, [0, 0.0]) for kind in
                                   ["register", "hold buffer", "clock buffer", "clock dummy load",
                                    "other buffer or inverter", "logic", "clock gate", "tap", "tie"])
    flavours = collections.Counter()
    drives = collections.defaultdict(lambda: [0, 0.0])
    cell_area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = plain(inst.getName())
        kind = kind_of(name, master.getName())
        size = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area[name] = size
        if kind in ("fill", "SRAM"):
            continue
        area[kind][0] += 1
        area[kind][1] += size
        if kind != "tap":
            flavours[flavour_of(master.getName())] += 1
        if kind in ("hold buffer", "clock buffer", "clock dummy load", "other buffer or inverter"):
            drive = drives[(kind, drive_of(master.getName()))]
            drive[0] += 1
            drive[1] += size
    placed = sum(count for kind, (count, _) in area.items() if kind != "tap")
    placed_area = sum(size for kind, (_, size) in area.items() if kind != "tap")
    check_close("cell area without SRAMs, fill and tap cells, um2", placed_area, figures["cell_area_um2"], lines)
    rows = [[kind, count, size] for kind, (count, size) in area.items()]
    rows.append(["total without tap cells", placed, placed_area])
    write_table(os.path.join(args.out, "area_kinds.tsv"), ["kind", "cells", "area_um2"], rows)
    write_table(os.path.join(args.out, "vt_flavours.tsv"), ["flavour", "cells", "share_pct"],
                [[flavour, count, 100.0 * count / placed] for flavour, count in sorted(flavours.items())])
    write_table(os.path.join(args.out, "buffer_drives.tsv"), ["kind", "cell", "cells", "area_um2"],
                [[kind, cell, count, size] for (kind, cell), (count, size) in sorted(drives.items())])

    # CLOCK GATING
    sinks, tree, loads = trace_clocks(block)
    missing = [name for name in register_names if name not in sinks]
    if missing:
        fail(f"{len(missing)} registers have no clock from a clock port, for example {missing[0]}")
    behind = collections.defaultdict(list)
    for name in register_names:
        behind[sinks[name][1]].append(name)
    rows = []
    for gate in sorted(gate for gate in behind if gate is not None):
        members = behind[gate]
        units = collections.Counter(unit_of(name) for name in members)
        enable = activity.get(f"{gate}.ENA")
        rows.append([gate, units.most_common(1)[0][0], len(members),
                     enable[1] if enable else "not found",
                     sum(registers[name][3] for name in members) * 1e3])
    write_table(os.path.join(args.out, "clock_gates.tsv"),
                ["gate", "unit", "registers", "enable_probability", "clock_pin_mw"], rows)

    units = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0])
    for name in register_names:
        unit = units[unit_of(name)]
        gated = sinks[name][1] is not None
        enabled = bool(ENABLE_TYPE.search(name))
        unit[0] += 1
        unit[1 if gated else (3 if enabled else 2)] += 1
        unit[4 if gated else 5] += registers[name][3] * 1e3
    gates_by_unit = collections.Counter(row[1] for row in rows)
    write_table(os.path.join(args.out, "gating_units.tsv"),
                ["unit", "registers", "gated", "ungated_without_enable", "ungated_with_enable",
                 "gates", "gated_clock_pin_mw", "ungated_clock_pin_mw"],
                [[unit, *values[:4], gates_by_unit.get(unit, 0), *values[4:]]
                 for unit, values in sorted(units.items())])

    # Ungated registers by RTL signal
    # Synthesis folds an ungated enable into each bit's data logic, so the
    # enable has no net of its own. The busiest bit of a group bounds it from
    # below, because a bit changes only on a cycle with the enable high.
    periods = {"core_clk": figures["period_core_clk_ns"], "ring_clk": figures["period_ring_clk_ns"]}
    signals = collections.defaultdict(list)
    for name in register_names:
        if sinks[name][1] is None:
            signals[signal_of(name)].append(name)
    rows = []
    for signal, members in sorted(signals.items(), key=lambda item: -len(item[1])):
        power = sum(registers[name][3] for name in members) * 1e3
        period = periods[sinks[members[0]][0]] * 1e-9
        updates = max(activity.get(f"{name}.QN", (0.0, 0.0))[0] * period for name in members)
        enabled = bool(ENABLE_TYPE.search(members[0]))
        if not enabled:
            reason = "no load enable in the RTL"
        elif "SDFFE_" in members[0]:
            reason = "reset acts with the enable low"
        elif len(members) < MIN_GATE_BITS:
            reason = f"{len(members)} bits, below {MIN_GATE_BITS}"
        else:
            reason = f"no enable net shared by {MIN_GATE_BITS} bits"
        rows.append([signal, unit_of(signal), sinks[members[0]][0], "yes" if enabled else "no", len(members), power,
                     min(updates, 1.0),
                     power * (1 - min(updates, 1.0)), reason])
    rows.sort(key=lambda row: -row[-2])
    write_table(os.path.join(args.out, "ungated_registers.tsv"),
                ["signal", "unit", "clock", "enable", "bits", "clock_pin_mw", "enable_at_least", "saving_at_most_mw", "reason"],
                rows)

    # SRAM SELECTION
    rows = []
    for sram in sorted(name for name, kind in kinds.items() if kind == "SRAM"):
        select = activity.get(f"{sram}.ce_in")
        write = activity.get(f"{sram}.we_in")
        wrapper = sram.rsplit(".", 1)[0]
        read_word = register_activity(activity, f"{wrapper}.read_q")
        if select is None or write is None:
            fail(f"no activity for {sram}.ce_in or .we_in in {activity_path}")
        rows.append([sram, select[1], write[1], select[1] - write[1],
                     read_word if read_word is not None else "not found",
                     sum(instances[sram][1]) * 1e3])
    write_table(os.path.join(args.out, "sram_selection.tsv"),
                ["sram", "selected", "written", "read", "read_word_captured", "instance_row_mw"], rows)

    # CLOCK TREE
    nets = {plain(net.getName()) for net in tree.values() if net is not None}
    caps = read_net_caps(spef_path, nets)
    rows = []
    for name, net in sorted(tree.items()):
        cell = instances[name][0]
        if net is None:
            rows.append([name, cell, 0, 0, 0, 0.0, sum(instances[name][1]) * 1e3, cell_area[name]])
            continue
        fanout = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
        leaf = sum(1 for iterm in fanout if kinds.get(plain(iterm.getInst().getName())) in ("register", "SRAM"))
        cap = caps.get(plain(net.getName()))
        if cap is None:
            fail(f"no parasitics for clock net {plain(net.getName())} in {spef_path}")
        rows.append([name, cell, len(fanout), leaf, len(fanout) - leaf, cap * 1e3,
                     sum(instances[name][1]) * 1e3, cell_area[name]])
    write_table(os.path.join(args.out, "clock_tree.tsv"),
                ["buffer", "cell", "fanout", "clock_pins", "other_loads", "net_cap_ff", "power_mw", "area_um2"], rows)

    # Leaf and upper buffers by cell, to show drive against load
    levels = collections.defaultdict(lambda: [0, [], [], [], 0.0, 0.0, 0.0])
    for row in rows:
        name, cell, fanout, clock_pins, _, cap, _, size = row
        level = levels[("leaf" if clock_pins else "upper", cell)]
        level[0] += 1
        level[1].append(fanout)
        level[2].append(clock_pins)
        level[3].append(cap)
        level[4] += instances[name][1][0] * 1e3
        level[5] += instances[name][1][1] * 1e3
        level[6] += size
    write_table(os.path.join(args.out, "clock_tree_levels.tsv"),
                ["level", "cell", "buffers", "fanout_min", "fanout_mean", "fanout_max", "clock_pins_mean",
                 "net_cap_min_ff", "net_cap_mean_ff", "net_cap_max_ff", "internal_mw", "switching_mw", "area_um2"],
                [[level, cell, count, min(fanouts), sum(fanouts) / count, max(fanouts), sum(pins) / count,
                  min(net_caps), sum(net_caps) / count, max(net_caps), internal, switching, size]
                 for (level, cell), (count, fanouts, pins, net_caps, internal, switching, size)
                 in sorted(levels.items())])

    # HOLD BUFFERS
    # Each chain of hold buffers is followed to the pins that it feeds.
    ends = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst in block.getInsts():
        name = plain(inst.getName())
        if kinds.get(name) != "hold buffer":
            continue
        pending = [output_net(inst)]
        pins = set()
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                sink = plain(iterm.getInst().getName())
                if kinds.get(sink) == "hold buffer":
                    pending.append(output_net(iterm.getInst()))
                elif kinds.get(sink) == "register":
                    pins.add("register " + iterm.getMTerm().getName())
                else:
                    pins.add(kinds.get(sink, "other"))
            if net.getBTerms():
                pins.add("output port")
        end = ends[" and ".join(sorted(pins)) or "nothing"]
        end[0] += 1
        end[1] += sum(instances[name][1]) * 1e3
        end[2] += cell_area[name]
    write_table(os.path.join(args.out, "hold_ends.tsv"), ["feeds", "hold_buffers", "power_mw", "area_um2"],
                [[feeds, *values] for feeds, values in sorted(ends.items(), key=lambda item: -item[1][0])])

    with open(os.path.join(args.out, "reconcile.txt"), "w") as summary:
        summary.write("# written by flow/breakdown.py\n")
        summary.write("\n".join(lines) + "\n")
        summary.write(f"clock dummy loads {len(loads)}, clock tree buffers {len(tree)}, "
                      f"registers {len(register_names)}, gated {len(register_names) - len(behind.get(None, []))}\n")
    print("\n".join(lines))


def register_activity(activity, signal):
    """Share of cycles on which the register of a signal holds a 1, from its inverted output."""
    for key, (_, probability) in activity.items():
        if key.startswith(signal + "$") and key.endswith(".QN"):
            return 1 - probability
    return None


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"breakdown: {error}", file=sys.stderr)
        sys.exit(1)

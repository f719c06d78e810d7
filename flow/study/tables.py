#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import statistics
import sys
from collections import defaultdict

HIGH_FANOUT = 32
INSERTION_CAP = 350.0
HOLD_TARGET = 3.5
SETUP_TARGET = 10.0
SRAM = re.compile(r"^u_syndrome\.u_buf\w+\.u_mem$")
BUFFER = re.compile(r"^BUF")
HOLD_CELL = re.compile(r"^HB\d")
PERIODS = {"0909": 909.0, "1000": 1000.0}


class Refused(Exception):
    pass


# NAMES
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit_of(pin):
    instance = instance_of(pin)
    if instance is None:
        return "ports"
    if SRAM.match(instance):
        return "SRAM pins"
    if "." in instance:
        return instance.split(".")[0]
    return "unnamed" if re.fullmatch(r"_\d+_", instance) else "top"


def kind_of(pin, gated):
    instance = instance_of(pin)
    if instance is None:
        return "port"
    if SRAM.match(instance):
        return "sram"
    return "gate" if gated or pin.endswith("/ENA") else "register"


def class_of(row):
    start = kind_of(row["startpoint"], False)
    end = kind_of(row["endpoint"], row["gated_clock"] == "1")
    if "sram" in (start, end):
        return "SRAM pin"
    if row.get("group") == "accum_loop":
        return "accum_loop"
    if row.get("start_clock", "-") not in ("-", row.get("end_clock", "-")):
        return "clock crossing"
    if end == "gate":
        return "input port to clock gate" if start == "port" else "register to clock gate"
    return {("port", "register"): "input port to register", ("register", "port"): "register to output port",
            ("port", "port"): "input port to output port"}.get((start, end), "register to register")


# ENDPOINT TABLES
def read_tsv(path):
    if not path.is_file():
        raise Refused(f"no table {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Refused(f"{path} has no rows")
    return rows


# One row an endpoint, the worst of its groups
def endpoints(path):
    worst = {}
    for row in read_tsv(path):
        try:
            row["slack"] = float(row["slack_ps"])
        except ValueError:
            raise Refused(f"{path}: slack '{row['slack_ps']}' at {row['endpoint']}")
        if row["endpoint"] not in worst or row["slack"] < worst[row["endpoint"]]["slack"]:
            worst[row["endpoint"]] = row
    return list(worst.values())


def summary(path):
    if not path.is_file():
        raise Refused(f"no summary {path}")
    text = path.read_text()
    found = {}
    for key, pattern in (("worst", r"^worst slack (?:max|min) (-?[0-9.]+)"), ("tns", r"^tns (?:max|min) (-?[0-9.]+)"),
                         ("failing", r"^failing endpoints (\d+)")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise Refused(f"{path} has no line for {key}")
        found[key] = float(match.group(1))
    found["worst"] *= 1000
    found["tns"] *= 1000
    found["text"] = text
    return found


# The endpoint table must give the tool's own worst slack, total and count
def reconcile(rows, facts, source, check_count=True):
    worst = min(row["slack"] for row in rows)
    tns = sum(min(row["slack"], 0.0) for row in rows)
    failing = sum(row["slack"] < 0 for row in rows)
    if abs(worst - facts["worst"]) > 0.1:
        raise Refused(f"{source}: worst slack {worst:.1f} ps against the tool's {facts['worst']:.1f} ps")
    if abs(tns - facts["tns"]) > max(1.0, abs(facts["tns"]) * 1e-4):
        raise Refused(f"{source}: TNS {tns:.1f} ps against the tool's {facts['tns']:.1f} ps")
    if check_count and failing != facts["failing"]:
        raise Refused(f"{source}: {failing} failing endpoints against the tool's {facts['failing']:.0f}")


def totals(rows, key):
    found = defaultdict(lambda: {"endpoints": 0, "worst": None, "tns": 0.0, "failing": 0})
    for row in rows:
        entry = found[key(row)]
        entry["endpoints"] += 1
        entry["worst"] = row["slack"] if entry["worst"] is None else min(entry["worst"], row["slack"])
        entry["tns"] += min(row["slack"], 0.0)
        entry["failing"] += row["slack"] < 0
    return found


def split_table(tables, label):
    names = sorted(set().union(*[table.keys() for table in tables.values()]),
                   key=lambda name: (min(table[name]["worst"] for table in tables.values() if name in table), name))
    header = [label]
    for period in tables:
        header += [f"endpoints_{period}", f"wns_ps_{period}", f"tns_ps_{period}", f"failing_{period}"]
    lines = [header]
    for name in names:
        line = [name]
        for table in tables.values():
            entry = table.get(name)
            line += ["0", "-", "0.0", "0"] if entry is None else [
                str(entry["endpoints"]), f"{entry['worst']:.1f}", f"{entry['tns']:.1f}", str(entry["failing"])]
        lines.append(line)
    return lines


# PATH REPORTS
NUMBER = r"-?\d+\.\d+"
OUTPUT_ROW = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
INPUT_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
NET_ROW = re.compile(r"^\s+(\S+) \(net\)$")
PLAIN_ROW = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(?:[v^] )?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                       r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
                       r"library (?:setup|hold) time|data arrival time|data required time|max_delay|min_delay|"
                       r"slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+(?: delay)?)")


def read_paths(path):
    if not path.is_file():
        raise Refused(f"no path report {path}")
    blocks = re.split(r"\n(?=Startpoint: )", path.read_text().strip())
    if not blocks or not blocks[0].startswith("Startpoint: "):
        raise Refused(f"{path}: no path")
    return [parse_path(block, f"{path}, path {number}") for number, block in enumerate(blocks, 1)]


def parse_path(block, source):
    path = {"rows": [], "source": source}
    section = "launch"
    for line in block.splitlines():
        if not line.strip() or re.fullmatch(r"-+", line.strip()) or re.fullmatch(r"\s+\(.*\)", line) \
                or re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", line.strip()):
            continue
        header = HEADER.match(line)
        if header:
            path[header.group(1)] = header.group(2)
            continue
        if section == "done":
            if PLAIN_ROW.match(line):
                slack = re.match(rf"^\s*({NUMBER})\s+slack", line)
                if slack:
                    path["slack"] = float(slack.group(1)) * 1000
                continue
            raise Refused(f"{source}: cannot parse '{line.strip()}'")
        match = OUTPUT_ROW.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            path["rows"].append((section, "out", int(fanout), float(delay) * 1000, float(time) * 1000, pin, cell))
            continue
        match = INPUT_ROW.match(line)
        if match:
            slew, delay, time, edge, pin, cell = match.groups()
            path["rows"].append((section, "in", 0, float(delay) * 1000, float(time) * 1000, pin, cell))
            continue
        match = NET_ROW.match(line)
        if match:
            path["rows"].append((section, "net", 0, 0.0, None, match.group(1), None))
            continue
        match = PLAIN_ROW.match(line)
        if match:
            delay, time, label = match.groups()
            path["rows"].append((section, "label", 0, float(delay or 0) * 1000, float(time) * 1000, label, None))
            if label == "data arrival time" and section == "launch":
                section = "capture"
            elif label == "data required time" and section == "capture":
                section = "done"
            continue
        raise Refused(f"{source}: cannot parse '{line.strip()}'")
    for key in ("Startpoint", "Endpoint", "Path Type", "slack"):
        if key not in path:
            raise Refused(f"{source}: no {key}")
    return decompose(path)


def edge_time(rows):
    return next((row[4] for row in rows if row[1] == "label" and row[5].startswith("clock ") and row[5].endswith("edge)")),
                0.0)


def decompose(path):
    source = path["source"]
    launch = [row for row in path["rows"] if row[0] == "launch"]
    capture = [row for row in path["rows"] if row[0] == "capture"]
    start = path["Startpoint"]
    end = path["Endpoint"]
    found = {"startpoint": start, "endpoint": end, "group": path["Path Group"], "slack": path["slack"],
             "input_delay": 0.0, "launch_cell": 0.0, "logic": 0.0, "levels": 0, "buffers": 0, "buffer_delay": 0.0,
             "wire": 0.0, "high_fanout": 0.0, "hold_cells": 0.0, "hold_count": 0, "output_delay": 0.0,
             "uncertainty": 0.0, "crpr": 0.0, "library": 0.0, "nets": []}

    # LAUNCH
    launch_edge = edge_time(launch)
    external = next((index for index, row in enumerate(launch) if row[5] == "input external delay"), None)
    if external is not None:
        pins = [row for row in launch[:external] if row[1] in ("in", "out")]
        found["launch_latency"] = pins[-1][4] - launch_edge if pins else 0.0
        found["input_delay"] = launch[external][3]
        data = launch[external + 1:]
        origin = launch[external][4]
    else:
        first = next((index for index, row in enumerate(launch) if row[1] in ("in", "out") and instance_of(row[5]) == start), None)
        if first is None:
            raise Refused(f"{source}: no clock pin of {start}")
        found["launch_latency"] = launch[first][4] - launch_edge
        data = launch[first + 1:]
        origin = launch[first][4]

    stage = None
    for index, row in enumerate(data):
        section, kind, fanout, delay, time, name, cell = row
        if kind == "out":
            if instance_of(name) == start or cell == "in":
                found["launch_cell"] += delay
                stage = "launch"
                continue
            if fanout > HIGH_FANOUT:
                stage = "high_fanout"
                found["high_fanout"] += delay
                found["nets"].append({"driver": name, "cell": cell, "fanout": fanout, "cell_delay": delay})
            elif HOLD_CELL.match(cell):
                stage = "hold"
                found["hold_cells"] += delay
                found["hold_count"] += 1
            elif BUFFER.match(cell):
                stage = "buffer"
                found["buffer_delay"] += delay
                found["buffers"] += 1
            else:
                stage = "logic"
                found["logic"] += delay
                found["levels"] += 1
        elif kind == "in":
            if stage == "high_fanout":
                found["high_fanout"] += delay
                found["nets"][-1]["net_delay"] = delay
            elif stage == "hold":
                found["hold_cells"] += delay
            else:
                found["wire"] += delay
        elif kind == "net":
            if stage == "high_fanout" and "net" not in found["nets"][-1]:
                found["nets"][-1]["net"] = name
        elif name == "data arrival time":
            found["arrival"] = time
        else:
            raise Refused(f"{source}: row '{name}' inside the data path")
    for net in found["nets"]:
        if "net" not in net or "net_delay" not in net:
            raise Refused(f"{source}: high-fanout stage at {net['driver']} without its net")
    parts = ("launch_cell", "logic", "buffer_delay", "wire", "high_fanout", "hold_cells")
    if abs(found["arrival"] - origin - sum(found[part] for part in parts)) > 0.05:
        raise Refused(f"{source}: the stages do not add up to the data arrival time")

    # CAPTURE
    capture_edge = edge_time(capture)
    found["period"] = capture_edge - launch_edge
    external = next((index for index, row in enumerate(capture) if row[5] == "output external delay"), None)
    if external is not None:
        pins = [row for row in capture[:external] if row[1] in ("in", "out")]
        found["capture_latency"] = pins[-1][4] - capture_edge if pins else 0.0
        found["output_delay"] = -capture[external][3]
    else:
        owner = end if "/" not in end else instance_of(end)
        pins = [row for row in capture if row[1] in ("in", "out") and instance_of(row[5]) == owner]
        found["capture_latency"] = pins[0][4] - capture_edge if pins else 0.0
    for row in capture:
        if row[1] != "label":
            continue
        if row[5] == "clock uncertainty":
            found["uncertainty"] = row[3]
        elif row[5] == "clock reconvergence pessimism":
            found["crpr"] = row[3]
        elif row[5].startswith("library "):
            found["library"] = row[3]
        elif row[5] == "max_delay":
            found["period"] = row[3]
        elif row[5] == "data required time":
            found["required"] = row[4]
    if "required" not in found:
        raise Refused(f"{source}: no data required time")
    found["skew"] = found["launch_latency"] - found["capture_latency"]
    if abs(found["required"] - found["arrival"] - found["slack"]) > 0.05:
        raise Refused(f"{source}: slack does not equal required less arrival")
    return found


# OUTPUT
def write_tsv(path, lines, note):
    with open(path, "w") as handle:
        handle.write(f"# {note}\n")
        for line in lines:
            handle.write("\t".join(str(item) for item in line) + "\n")


def mean(values):
    return statistics.mean(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser(description="tables of the timing study of the 1.1 GHz grade")
    parser.add_argument("work", type=pathlib.Path, nargs="?", help="the study's sessions (build/study)")
    parser.add_argument("tables", type=pathlib.Path, nargs="?", help="folder of the tables")
    parser.add_argument("--run", default="s1")
    parser.add_argument("--check-report", type=pathlib.Path, help="only parse one path report")
    args = parser.parse_args()
    try:
        if args.check_report:
            print(f"{len(read_paths(args.check_report))} paths parsed")
        elif args.work and args.tables:
            write(args)
        else:
            parser.error("name the work and tables folders, or --check-report")
    except Refused as error:
        sys.exit(f"tables: {error}")


def write(args):
    work = args.work
    args.tables.mkdir(parents=True, exist_ok=True)
    note = f"Written by flow/study/tables.py from the sessions of run {args.run} (make -f flow/study/study.mk study)"
    out = {}

    # SETUP AND HOLD BY UNIT AND CLASS
    for corner, label in (("SS", "setup"), ("FF", "hold")):
        rows = {}
        for period in PERIODS:
            stem = work / f"layout_{corner}_{period}"
            rows[period] = endpoints(stem.with_name(stem.name + ".endpoints.tsv"))
            reconcile(rows[period], summary(stem.with_name(stem.name + ".summary.txt")), stem.name)
        by_unit = {period: totals(found, lambda row: unit_of(row["endpoint"])) for period, found in rows.items()}
        by_class = {period: totals(found, class_of) for period, found in rows.items()}
        write_tsv(args.tables / f"{label}_{corner}_by_unit.tsv", split_table(by_unit, "unit"), note)
        write_tsv(args.tables / f"{label}_{corner}_by_class.tsv", split_table(by_class, "class"), note)
        out[label] = (by_unit, by_class)

    # SYNTHESIS NETLIST
    synth = {}
    for period in PERIODS:
        stem = work / f"synth_{period}"
        rows = endpoints(stem.with_name(stem.name + ".endpoints.tsv"))
        reconcile(rows, summary(stem.with_name(stem.name + ".summary.txt")), stem.name)
        synth[period] = rows
    by_unit = {period: totals(found, lambda row: unit_of(row["endpoint"])) for period, found in synth.items()}
    write_tsv(args.tables / "synth_by_unit.tsv", split_table(by_unit, "unit"), note)
    cones = {period: {row["bus"]: row for row in read_tsv(work / f"synth_{period}.cones.tsv")} for period in PERIODS}
    if cones["0909"].keys() != cones["1000"].keys():
        raise Refused("the two synthesis sessions timed different cones")
    lines = [["bus", "endpoints", "cells", "area_um2", "levels_worst_path", "levels_max", "wns_ps_0909", "wns_ps_1000",
              "failing_0909", "failing_1000"]]
    failing = {period: defaultdict(int) for period in PERIODS}
    for period, found in synth.items():
        for row in found:
            failing[period][row["bus"]] += row["slack"] < 0
    for bus, row in cones["0909"].items():
        lines.append([bus, row["endpoints"], row["cells"], row["area_um2"], row["levels_worst_path"], row["levels_max"],
                      f"{float(row['worst_slack_ps']):.1f}", f"{float(cones['1000'][bus]['worst_slack_ps']):.1f}",
                      failing["0909"][bus], failing["1000"][bus]])
    write_tsv(args.tables / "synth_cones.tsv", lines, note)

    # WORST PATHS
    paths = read_paths(work / "layout_SS_0909.paths.rpt")
    ss_registers = {row["register"]: row for row in read_tsv(work / "layout_SS_0909.registers.tsv")}
    ff_registers = {row["register"]: row for row in read_tsv(work / "layout_FF_0909.registers.tsv")}
    by_owner = defaultdict(list)
    for row in endpoints(work / "layout_SS_0909.endpoints.tsv"):
        by_owner[instance_of(row["endpoint"]) or row["endpoint"]].append(row)
    lines = [["rank", "endpoint", "startpoint", "class", "slack_ps", "launch_latency_ps", "capture_latency_ps", "skew_ps",
              "crpr_ps", "input_delay_ps", "launch_cell_ps", "logic_ps", "levels", "buffer_ps", "buffers", "wire_ps",
              "high_fanout_ps", "hold_cell_ps", "library_ps", "output_delay_ps", "later_capture_room_ps",
              "earlier_launch_room_ps"]]
    nets = {}
    for rank, path in enumerate(paths, 1):
        if abs(path["period"] - 909.0) > 0.01:
            raise Refused(f"path {rank} has a period of {path['period']:.1f} ps")
        path["class"] = class_of(matching_row(path, by_owner))
        path["later"] = room_later(path, ss_registers, ff_registers)
        path["earlier"] = room_earlier(path, ss_registers, ff_registers)
        lines.append([rank, path["endpoint"], path["startpoint"], path["class"], f"{path['slack']:.1f}",
                      f"{path['launch_latency']:.1f}", f"{path['capture_latency']:.1f}", f"{path['skew']:.1f}",
                      f"{path['crpr']:.1f}", f"{path['input_delay']:.1f}", f"{path['launch_cell']:.1f}",
                      f"{path['logic']:.1f}", path["levels"], f"{path['buffer_delay']:.1f}", path["buffers"],
                      f"{path['wire']:.1f}", f"{path['high_fanout']:.1f}", f"{path['hold_cells']:.1f}",
                      f"{path['library']:.1f}", f"{path['output_delay']:.1f}", format_room(path["later"]),
                      format_room(path["earlier"])])
        for net in path["nets"]:
            entry = nets.setdefault(net["net"], {**net, "paths": 0, "stage": 0.0})
            entry["paths"] += 1
            entry["stage"] = max(entry["stage"], net["cell_delay"] + net["net_delay"])
    write_tsv(args.tables / "worst_paths.tsv", lines, note)

    lines = [["net", "driver", "cell", "fanout", "worst_stage_ps", "cell_ps", "net_ps", "paths_of_worst_100"]]
    for net in sorted(nets.values(), key=lambda item: (-item["paths"], -item["stage"])):
        lines.append([net["net"], net["driver"], net["cell"], net["fanout"], f"{net['stage']:.1f}",
                      f"{net['cell_delay']:.1f}", f"{net['net_delay']:.1f}", net["paths"]])
    write_tsv(args.tables / "high_fanout_nets.tsv", lines, note)

    parts = [("launch clock latency", "launch_latency"), ("capture clock latency", "capture_latency"),
             ("skew, launch less capture", "skew"), ("reconvergence credit", "crpr"),
             ("input external delay", "input_delay"), ("clock to output or port drive", "launch_cell"),
             ("logic cells", "logic"), ("logic levels", "levels"), ("buffers", "buffer_delay"),
             ("buffer count", "buffers"), ("wire", "wire"), ("high-fanout stages", "high_fanout"),
             ("hold cells", "hold_cells"), ("library setup", "library"), ("output external delay", "output_delay"),
             ("slack", "slack")]
    lines = [["item", "mean", "median", "min", "max", "paths_with_item"]]
    for label, key in parts:
        values = [path[key] for path in paths]
        lines.append([label, f"{mean(values):.1f}", f"{statistics.median(values):.1f}", f"{min(values):.1f}",
                      f"{max(values):.1f}", sum(value != 0 for value in values)])
    write_tsv(args.tables / "decomposition.tsv", lines, note)

    # PORT PATHS AND THE SLVT SWAP
    lines = [["port", "driver", "endpoint", "slack_ps"]]
    for row in read_tsv(work / "layout_SS_0909.ports.tsv"):
        lines.append([row["port"], row["driver"], row["endpoint"], f"{float(row['slack_ps']):.1f}"])
    write_tsv(args.tables / "port_drivers.tsv", lines, note)
    groups = defaultdict(lambda: [0, 0.0])
    for row in read_tsv(work / "layout_SS_0909.slvt.tsv"):
        key = tuple(re.sub(r"\[\d+\]", "[*]", pin.rsplit("/", 1)[0]) for pin in (row["startpoint"], row["endpoint"]))
        groups[key][0] += 1
        groups[key][1] = min(groups[key][1], float(row["slack_ps"]))
    lines = [["start", "end", "failing", "wns_ps"]]
    for key, (count, worst) in sorted(groups.items(), key=lambda item: (item[1][1], item[0])):
        lines.append([*key, count, f"{worst:.1f}"])
    write_tsv(args.tables / "slvt_still_failing.tsv", lines, note)

    # FIGURES FOR THE RECORD
    print_figures(args, work, out, paths, nets)


# The endpoint table's row of a reported path: same owner, same slack
def matching_row(path, by_owner):
    rows = by_owner.get(path["endpoint"], [])
    row = min(rows, key=lambda row: abs(row["slack"] - path["slack"]), default=None)
    if row is None or abs(row["slack"] - path["slack"]) > 0.1:
        raise Refused(f"{path['source']}: no endpoint of {path['endpoint']} with {path['slack']:.1f} ps")
    return row


def room_later(path, ss, ff):
    register = path["endpoint"]
    if register not in ss or register not in ff:
        return None
    setup_from = value(ss[register]["from_ps"])
    hold_into = value(ff[register]["into_ps"])
    rooms = [INSERTION_CAP - path["capture_latency"]]
    rooms += [setup_from - SETUP_TARGET] if setup_from is not None else []
    rooms += [hold_into - HOLD_TARGET] if hold_into is not None else []
    return max(0.0, min(rooms))


def room_earlier(path, ss, ff):
    register = path["startpoint"]
    if register not in ss or register not in ff:
        return None
    setup_into = value(ss[register]["into_others_ps"])
    hold_from = value(ff[register]["from_ps"])
    rooms = [setup_into - SETUP_TARGET] if setup_into is not None else [INSERTION_CAP]
    rooms += [hold_from - HOLD_TARGET] if hold_from is not None else []
    return max(0.0, min(rooms))


def value(text):
    return None if text == "-" else float(text)


def format_room(room):
    return "-" if room is None else f"{room:.1f}"


def print_figures(args, work, out, paths, nets):
    for label, (by_unit, by_class) in out.items():
        print(f"== {label} by class")
        for name, entry in sorted(by_class["0909"].items(), key=lambda item: item[1]["worst"]):
            base = by_class["1000"].get(name)
            print(f"  {name}: 0.909 wns {entry['worst']:.1f} tns {entry['tns']:.1f} failing {entry['failing']} "
                  f"of {entry['endpoints']}; 1.0 wns {base['worst']:.1f} failing {base['failing']}")
        print(f"== {label} by unit")
        for name, entry in sorted(by_unit["0909"].items(), key=lambda item: item[1]["worst"]):
            print(f"  {name}: 0.909 wns {entry['worst']:.1f} tns {entry['tns']:.1f} failing {entry['failing']} "
                  f"of {entry['endpoints']}")
    print("== worst paths")
    classes = defaultdict(int)
    for path in paths:
        classes[path["class"]] += 1
    print("  classes", dict(classes))
    print("  with high fanout", sum(bool(path["nets"]) for path in paths),
          "with hold cells", sum(path["hold_count"] > 0 for path in paths))
    needed = [max(0.0, SETUP_TARGET - path["slack"]) for path in paths]
    skew_only = sum((path["later"] or 0) + (path["earlier"] or 0) >= need for path, need in zip(paths, needed))
    print("  closable to +10 ps by skew room alone", skew_only)
    print("  mean later room", mean([path["later"] or 0 for path in paths]),
          "mean earlier room", mean([path["earlier"] or 0 for path in paths]))
    print("  nets", len(nets))


if __name__ == "__main__":
    main()

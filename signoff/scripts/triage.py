#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import textwrap
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from register_names import Names, Refused as NamesRefused  # noqa: E402

NAME = "triage"
PATH_REPORTS = {"setup.rpt": "max", "hold.rpt": "min"}
CHECK_REPORTS = {
    "max_slew.rpt": "slew",
    "max_capacitance.rpt": "capacitance",
    "max_fanout.rpt": "fanout",
    "min_period.rpt": "min period",
    "min_pulse_width.rpt": "pulse width",
    "max_skew.rpt": "skew",
}
VIEW_FILES = list(PATH_REPORTS) + list(CHECK_REPORTS) + ["sta.tsv"]
RECORD_KINDS = {
    "call", "pin_latency", "cell_arc", "cell", "no_view", "unannotated", "loaded", "slack", "worst", "sdc",
    "warning", "included", "clock", "derived", "sink", "register", "nearest", "origin", "reference", "width",
    "port", "macro_pin", "pad", "diode", "end",
}
COLUMNS = [
    "kind", "role", "mode", "corner", "unit", "path_group", "endpoint", "startpoint", "launch_clock",
    "capture_clock", "slack_ps", "value", "limit", "launch_arrival_ps", "capture_arrival_ps",
    "report_launch_arrival_ps", "report_capture_arrival_ps", "source", "endpoint_rtl", "startpoint_rtl",
]


class Unreadable(Exception):
    pass


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def value_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def ps(value):
    return "-" if value is None else f"{value * 1000:+.1f}"


def arrival(value):
    return "-" if value is None else f"{value:.1f}"


def picoseconds(value):
    return None if value is None else value * 1000


def entry(**fields):
    row = dict.fromkeys(COLUMNS)
    row.update(fields)
    return row


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit_of(pin):
    if "/" not in pin:
        return pin.split("_")[0].split("[")[0] + "_*"
    head = instance_of(pin)
    return head.split(".")[0] if "." in head else "top"


# PATH REPORTS
PATH_ROW = re.compile(r"^((?:\s*-?\d+\.\d+|\s*\d+)+)\s+(.*\S)\s*$")
PIN_ROW = re.compile(r"^[v^] (\S+) \((\S+)\)$")
PLAIN_ROWS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|"
    r"clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time|"
    r"data arrival time|data required time|([v^] )?(input|output) external delay|max_delay|min_delay|"
    r"time borrowed from endpoint|slack \((MET|VIOLATED)\))$")


# The 1.1 GHz grade's 909 ps and the ring's 10 ns have no common period, and
# the timer says so once ahead of the paths. Every path between the two clocks
# is bounded by set_max_delay, so this warning is dropped and no other.
NO_COMMON_PERIOD = "[WARNING STA-1010] No common period was found between clocks core_clk and ring_clk."


def read_paths(file, side):
    paths = []
    path = None
    with open(file) as handle:
        lines = handle.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        where = f"{file}:{line_number}"
        start = re.match(r"Startpoint: (\S+)", line)
        if start:
            if path and path.get("slack") is None:
                raise Unreadable(f"{file}:{path['line']}: path has no slack line")
            path = {"line": line_number, "start": start.group(1), "rows": [], "section": "launch", "slack": None}
            paths.append(path)
            continue
        if path is None and line.strip() == NO_COMMON_PERIOD:
            continue
        if path is None:
            raise Unreadable(f"{where}: cannot parse '{line.strip()}' ahead of the first path")
        if not line.strip() or re.fullmatch(r"-+", line) or re.fullmatch(r"\s+\(.*\)", line):
            continue
        heading = re.fullmatch(r"(Endpoint|Path Group|Path Type): (\S.*?)( \(.*\))?", line)
        if heading and heading.group(1) == "Endpoint":
            path["end"] = heading.group(2)
        elif heading and heading.group(1) == "Path Group":
            path["group"] = heading.group(2)
        elif heading:
            if heading.group(2) != side:
                raise Unreadable(f"{where}: path type {heading.group(2)} in a {side} report")
        elif re.fullmatch(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description", line):
            pass
        else:
            row = PATH_ROW.match(line)
            if not row:
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            if path.get("group") is None:
                raise Unreadable(f"{file}:{path['line']}: path has no Path Group line")
            time = value_of(row.group(1).split()[-1], where)
            text = row.group(2)
            pin = PIN_ROW.match(text)
            if not pin and not PLAIN_ROWS.match(text):
                raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
            if text.startswith("slack "):
                path["slack"] = value_of(row.group(1).split()[-1], where)
                continue
            path["rows"].append((path["section"], time, pin.group(1) if pin else text))
            if text == "data arrival time" and path["section"] == "launch":
                path["section"] = "capture"
            elif text == "data required time":
                path["section"] = "done"
    if not paths:
        raise Unreadable(f"{file}: no paths in an expected report")
    if paths[-1]["slack"] is None:
        raise Unreadable(f"{file}:{paths[-1]['line']}: path has no slack line")
    for path in paths:
        for key in ("end", "group"):
            if key not in path:
                raise Unreadable(f"{file}:{path['line']}: path has no {key} line")
        summarize_path(path, file)
    return paths


def summarize_path(path, file):
    launch = [(time, text) for section, time, text in path["rows"] if section == "launch"]
    capture = [(time, text) for section, time, text in path["rows"] if section == "capture"]
    if path["section"] != "done" or len(launch) < 2:
        raise Unreadable(f"{file}:{path['line']}: path has no data arrival or required time")
    data = [text for time, text in launch if text != "data arrival time"]
    path["end_pin"] = data[-1]
    path["launch"] = clock_pin_time(launch, path["start"])
    path["capture"] = clock_pin_time(capture, path["end"])


# The clock pin is the first row of the register's own instance, or for a port
# the reference pin just ahead of the external delay. Times are taken from the
# clock edge of their own section.
def clock_pin_time(rows, owner):
    edge = next((time for time, text in rows if text.startswith("clock ") and text.endswith(" edge)")), 0.0)
    for index, (time, text) in enumerate(rows):
        if instance_of(text) == owner:
            return time - edge
        if text.endswith("external delay") and index > 0 and "/" in rows[index - 1][1]:
            return rows[index - 1][0] - edge
    return None


# CHECK REPORTS
CHECK_ROW = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?) \((MET|VIOLATED)\)$")


def read_checks(file):
    sections = []
    section = None
    with open(file) as handle:
        lines = handle.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        where = f"{file}:{line_number}"
        if not line.strip():
            if section and section["rows"]:
                section = None
            continue
        if section is None:
            section = {"line": line_number, "header": [], "rows": [], "open": True}
            sections.append(section)
        if section["open"]:
            if re.fullmatch(r"-+", line):
                if not any(re.match(r"Pin\s.*\sSlack$", text) for text in section["header"]):
                    raise Unreadable(f"{where}: table without a 'Pin ... Slack' header")
                section["open"] = False
            else:
                section["header"].append(line.strip())
            continue
        row = CHECK_ROW.match(line)
        if not row:
            raise Unreadable(f"{where}: cannot parse '{line.strip()}'")
        pin, limit, value, slack, verdict = row.groups()
        section["rows"].append({"pin": pin, "limit": value_of(limit, where), "value": value_of(value, where),
                                "slack": value_of(slack, where), "violated": verdict == "VIOLATED",
                                "line": line_number})
    for section in sections:
        if section["open"] or not section["rows"]:
            raise Unreadable(f"{file}:{section['line']}: table with no rows")
    if len(sections) > 2:
        raise Unreadable(f"{file}:{sections[2]['line']}: a third table after the worst pin and the violators")
    if sections and sections[0]["rows"][0]["violated"] and len(sections) < 2:
        raise Unreadable(f"{file}:{sections[0]['line']}: the worst pin is violated, but no violators' table follows")
    if len(sections) == 2:
        for row in sections[1]["rows"]:
            if not row["violated"]:
                raise Unreadable(f"{file}:{row['line']}: a met pin in the violators' table")
    return sections


# STA FACTS
def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_facts(file):
    facts = {"slacks": [], "worst": {}, "sinks": {}, "registers": {}, "widths": [], "clocks": {},
             "exceptions": [], "groups": [], "input_clocks": {}, "output_clocks": {}, "references": {},
             "fanout_limit": False}
    last = None
    with open(file) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{file}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            last = kind
            if kind not in RECORD_KINDS:
                raise Unreadable(f"{where}: cannot parse record '{line.strip()[:80]}'")
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise Unreadable(f"{where}: cannot parse slack record '{line.strip()[:80]}'")
                facts["slacks"].append((fields[1], fields[2], value_of(fields[4], where), fields[5], fields[6]))
            elif kind == "worst":
                if len(fields) != 3:
                    raise Unreadable(f"{where}: cannot parse worst record '{line.strip()}'")
                facts["worst"][fields[1]] = value_of(fields[2], where)
            elif kind == "sink":
                if len(fields) != 4:
                    raise Unreadable(f"{where}: cannot parse sink record '{line.strip()[:80]}'")
                facts["sinks"][instance_of(fields[2])] = (fields[1], value_of(fields[3], where), fields[2])
            elif kind == "register":
                if len(fields) != 8:
                    raise Unreadable(f"{where}: cannot parse register record '{line.strip()[:80]}'")
                facts["registers"][fields[1]] = max(value_of(fields[6], where), value_of(fields[7], where))
            elif kind == "width":
                if len(fields) != 3:
                    raise Unreadable(f"{where}: cannot parse width record '{line.strip()[:80]}'")
                facts["widths"].append((value_of(fields[1], where), fields[2]))
            elif kind == "clock":
                if len(fields) < 4:
                    raise Unreadable(f"{where}: cannot parse clock record '{line.strip()}'")
                facts["clocks"][fields[1]] = value_of(fields[2], where)
            elif kind == "sdc":
                read_constraint(fields, where, facts)
            elif kind == "end" and len(fields) != 1:
                raise Unreadable(f"{where}: cannot parse end record '{line.strip()}'")
    if last != "end":
        raise Unreadable(f"{file}: no end record, so the file is cut short")
    for name in ("slacks", "sinks", "registers", "clocks"):
        if not facts[name]:
            raise Unreadable(f"{file}: no {name[:-1]} records")
    for side in ("max", "min"):
        if side not in facts["worst"]:
            raise Unreadable(f"{file}: no worst {side} record")
    return facts


def options(fields, where, flags, switches=()):
    found = {}
    index = 2
    while index < len(fields):
        word = fields[index]
        if word in switches:
            found[word] = True
            index += 1
        elif word in flags and index + 1 < len(fields):
            found[word] = fields[index + 1]
            index += 2
        elif word.startswith("-"):
            raise Unreadable(f"{where}: cannot read option {word} of {fields[1]}")
        else:
            found.setdefault("values", []).append(word)
            index += 1
    return found


def objects(text):
    return set(tcl_list(text)) if text else None


def read_constraint(fields, where, facts):
    command = fields[1] if len(fields) > 1 else ""
    if command == "group_path":
        found = options(fields, where, ("-name", "-from", "-to"), ("-default",))
        if "-name" not in found:
            raise Unreadable(f"{where}: group_path without -name")
        facts["groups"].append((found["-name"], objects(found.get("-from")), objects(found.get("-to"))))
    elif command in ("set_max_delay", "set_min_delay"):
        found = options(fields, where, ("-from", "-to"), ("-ignore_clock_latency",))
        side = "max" if command == "set_max_delay" else "min"
        facts["exceptions"].append((side, objects(found.get("-from")), objects(found.get("-to"))))
    elif command in ("set_input_delay", "set_output_delay"):
        found = options(fields, where, ("-clock", "-reference_pin"), ("-min", "-max", "-add_delay", "-rise", "-fall",
                                                                       "-clock_fall", "-network_latency_included",
                                                                       "-source_latency_included"))
        ports = [item[len("ports:"):] for word in found.get("values", []) for item in tcl_list(word)
                 if item.startswith("ports:")]
        clock = found.get("-clock", "").replace("clocks:", "")
        table = facts["input_clocks" if command == "set_input_delay" else "output_clocks"]
        for port in ports:
            table.setdefault(port, clock)
            if "-reference_pin" in found:
                facts["references"][port] = found["-reference_pin"].replace("pins:", "")
    elif command == "set_max_fanout":
        facts["fanout_limit"] = True


# PATH GROUPS
def matches(selection, pin, clock):
    if selection is None:
        return True
    instance = instance_of(pin)
    names = {f"pins:{pin}", f"ports:{pin}", f"clocks:{clock}"}
    if instance:
        names.add(f"cells:{instance}")
    return bool(names & selection)


def clock_at(facts, pin, side):
    if "/" not in pin:
        table = facts["input_clocks" if side == "launch" else "output_clocks"]
        reference = facts["references"].get(pin)
        sink = facts["sinks"].get(instance_of(reference)) if reference else None
        return table.get(pin), sink[1] if sink else None
    sink = facts["sinks"].get(instance_of(pin))
    return (sink[0], sink[1]) if sink else (None, None)


# A macro or clock gate has no sink record, so it takes the clock of the other
# end of its path. Crossings to them would need their own record.
def classify(facts, side, role, start, end):
    launch, launch_time = clock_at(facts, start, "launch")
    capture, capture_time = clock_at(facts, end, "capture")
    launch = launch or capture
    capture = capture or launch
    group = None
    for name, sources, targets in facts["groups"]:
        if matches(sources, start, launch) and matches(targets, end, capture):
            group = name
            break
    if group is None:
        if any(exception_side == side and matches(sources, start, launch) and matches(targets, end, capture)
               for exception_side, sources, targets in facts["exceptions"]):
            group = "path delay"
        elif role in ("recovery", "removal"):
            group = "asynchronous"
        elif "gating" in role:
            group = "gated clock"
        else:
            group = capture or "unclocked"
    return group, launch, capture, launch_time, capture_time


# The reports' own groups confirm the grouping read from the constraints.
def confirm_groups(facts, paths, file, side):
    for path in paths:
        start = path["start"] if path["start"] in facts["input_clocks"] else path["start"] + "/Q"
        group = classify(facts, side, "setup" if side == "max" else "hold", start, path["end_pin"])[0]
        if group != path["group"]:
            raise Unreadable(f"{file}:{path['line']}: path group {path['group']}, "
                             f"but the constraints in sta.tsv give {group}")


# VIEWS
def read_view(folder, mode, corner, margin, rows, summaries):
    for name in VIEW_FILES:
        if not os.path.isfile(os.path.join(folder, name)):
            raise Unreadable(f"{os.path.join(folder, name)}: missing")
    facts = read_facts(os.path.join(folder, "sta.tsv"))

    paths = {}
    for name, side in PATH_REPORTS.items():
        file = os.path.join(folder, name)
        found = read_paths(file, side)
        confirm_groups(facts, found, file, side)
        for path in found:
            paths.setdefault((side, path["group"], path["end_pin"]), path)

    # SETUP AND HOLD
    counted = defaultdict(set)
    for side, role, slack, end, start in facts["slacks"]:
        if slack * 1000 >= margin:
            continue
        kind = "setup" if side == "max" else "hold"
        group, launch, capture, launch_time, capture_time = classify(facts, side, role, start, end)
        path = paths.get((side, group, end))
        same = path is not None and (path["start"] == start or path["start"] == instance_of(start))
        rows.append(entry(
            kind=kind, role=role, mode=mode, corner=corner, unit=unit_of(end), path_group=group, endpoint=end,
            startpoint=start, launch_clock=launch, capture_clock=capture, slack_ps=slack * 1000,
            launch_arrival_ps=picoseconds(launch_time), capture_arrival_ps=picoseconds(capture_time),
            report_launch_arrival_ps=picoseconds(path["launch"]) if same else None,
            report_capture_arrival_ps=picoseconds(path["capture"]) if same else None,
            source=f"{mode}/{corner}/sta.tsv"))
        counted[(kind, slack < 0)].add(end)
    view = {"mode": mode, "corner": corner, "setup": facts["worst"]["max"], "hold": facts["worst"]["min"]}
    for kind in ("setup", "hold"):
        view[f"{kind}_failing"] = len(counted[(kind, True)])
        view[f"{kind}_near"] = len(counted[(kind, False)] - counted[(kind, True)])
    summaries.append(view)

    # ELECTRICAL AND CLOCK REPORTS
    for name, kind in CHECK_REPORTS.items():
        file = os.path.join(folder, name)
        sections = read_checks(file)
        if not sections:
            expected = name in ("max_slew.rpt", "max_capacitance.rpt", "min_period.rpt")
            if expected or (name == "max_fanout.rpt" and facts["fanout_limit"]):
                raise Unreadable(f"{file}: empty, where a table is expected")
            continue
        listed = sections[1]["rows"] if len(sections) == 2 and kind != "pulse width" else []
        worst = sections[0]["rows"][0]
        time = kind in ("slew", "min period", "pulse width", "skew")
        if time and kind != "pulse width" and not worst["violated"] and worst["slack"] * 1000 < margin:
            listed = [worst]
        for row in listed:
            slack = row["slack"] * 1000
            rows.append(entry(
                kind="clock" if kind in ("min period", "skew") else kind, role=kind, mode=mode, corner=corner,
                unit=unit_of(row["pin"]), endpoint=row["pin"], slack_ps=slack if time else None,
                value=row["value"], limit=row["limit"], source=f"{mode}/{corner}/{name}:{row['line']}"))

    # The timer's own pulse-width report is empty for clocks that an exception
    # starts from, so the widths come from sta.tsv.
    if not facts["widths"]:
        raise Unreadable(f"{folder}/sta.tsv: no width records")
    for slack, pin in facts["widths"]:
        if slack * 1000 < margin:
            rows.append(entry(kind="clock", role="pulse width", mode=mode, corner=corner, unit=unit_of(pin),
                              endpoint=pin, slack_ps=slack * 1000, source=f"{mode}/{corner}/sta.tsv"))
    return facts


# SIGN-OFF ITEMS
SLEW_ITEM = re.compile(r"^([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over$")
SKEW_ITEM = re.compile(
    r"^([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over$")


def read_items(file):
    try:
        report = json.load(open(file))
        checks = report["checks"]
        items = {name: checks[name]["items"] for name in ("slack", "clocks", "electrical")}
        return report.get("verdict", "?"), items
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{file}: cannot read the slack, clocks and electrical items ({error})")


def clock_items(file, items, views, rows):
    for item in items["clocks"]:
        if item.get("status") not in ("fail", "open"):
            continue
        parts = item["name"].split("/")
        mode, corner = (parts[1], parts[2]) if len(parts) >= 3 else ("-", "-")
        text = item.get("text", "")
        if parts[0] == "slew" and (mode, corner) in views:
            found = SLEW_ITEM.match(text)
            if not found:
                raise Unreadable(f"{file}: cannot parse clocks item {item['name']}: '{text}'")
            limit = float(found.group(2)) / 1000
            facts = views[(mode, corner)]
            for instance, (clock, latency, pin) in facts["sinks"].items():
                slew = facts["registers"].get(pin)
                if slew is None:
                    raise Unreadable(f"{file}: {mode}/{corner}/sta.tsv has no register record for sink {pin}")
                if slew > limit:
                    rows.append(clock_row("clock pin slew", mode, corner, pin, slew * 1000, limit * 1000,
                                          latency * 1000, clock, 1))
        elif parts[0] == "port_skew":
            found = SKEW_ITEM.match(text)
            if not found:
                raise Unreadable(f"{file}: cannot parse clocks item {item['name']}: '{text}'")
            rows.append(clock_row("port skew", mode, corner, found.group(3), float(found.group(1)) * 1000,
                                  float(found.group(2)) * 1000, float(found.group(4)) * 1000,
                                  parts[3] if len(parts) > 3 else "-", int(found.group(6))))


def clock_row(role, mode, corner, pin, value, limit, latency, clock, count):
    row = entry(kind="clock", role=role, mode=mode, corner=corner, unit=unit_of(pin), endpoint=pin,
                capture_clock=clock, slack_ps=limit - value, value=round(value, 3), limit=round(limit, 3),
                capture_arrival_ps=latency, source="report.json")
    row["count"] = count
    return row


# SUMMARY
def table(title, header, body):
    lines = [title, "~" * len(title), ""]
    if not body:
        return lines + ["None.", ""]
    cells = [header] + [[str(cell) if str(cell) else "-" for cell in row] for row in body]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def summary(signoff, verdict, margin, rows, summaries, items, names):
    title = f"Timing triage of {signoff}"
    text = [title, "-" * len(title), ""]
    text.append(textwrap.fill(
        f"Sign-off verdict {verdict}. Endpoints with less than {margin:g} ps of setup or hold slack are listed by "
        f"unit, path group, mode and corner, with slacks in ps. Launch and capture are the clock arrivals at the "
        f"registers' clock pins in sta.tsv, the mean of early and late latency (ps), and a port takes the arrival "
        f"at its reference pin. The slew and capacitance reports give only the violators and the worst pin, so "
        f"no other pin near its limit is shown. A register or clock gate with a private netlist name is given "
        f"by its RTL name, with the netlist name in parentheses. This summary is written by "
        f"signoff/scripts/triage.py.", width=100))
    text.append("")

    text += table("Worst slack", ["mode", "corner", "setup", "failing", "near", "hold", "failing", "near"],
                  [[view["mode"], view["corner"], ps(view["setup"]), view["setup_failing"], view["setup_near"],
                    ps(view["hold"]), view["hold_failing"], view["hold_near"]] for view in summaries])

    groups = defaultdict(list)
    for row in rows:
        if row["kind"] in ("setup", "hold"):
            groups[(row["kind"], row["mode"], row["corner"], row["unit"], row["path_group"])].append(row)
    body = []
    order = [(view["mode"], view["corner"]) for view in summaries]
    for key, members in sorted(groups.items(), key=lambda entry: (entry[0][0], order.index(entry[0][1:3]),
                                                                  min(row["slack_ps"] for row in entry[1]))):
        worst = min(members, key=lambda row: row["slack_ps"])
        failing = sum(1 for row in members if row["slack_ps"] < 0)
        body.append(list(key) + [failing, len(members) - failing, f"{worst['slack_ps']:+.1f}", names.pin(worst["endpoint"]),
                                 arrival(worst["launch_arrival_ps"]), arrival(worst["capture_arrival_ps"])])
    text += table("Setup and hold endpoints", ["kind", "mode", "corner", "unit", "group", "failing", "near", "worst",
                                               "worst endpoint", "launch", "capture"], body)

    groups = defaultdict(list)
    for row in rows:
        if row["kind"] in ("slew", "capacitance", "fanout"):
            groups[(row["kind"], row["mode"], row["corner"], row["unit"])].append(row)
    body = []
    for key, members in sorted(groups.items()):
        worst = max(members, key=lambda row: row["value"] - row["limit"])
        scale, unit = (1000, "ps") if key[0] == "slew" else (1, "fF" if key[0] == "capacitance" else "")
        failing = sum(1 for row in members if row["value"] > row["limit"])
        body.append(list(key) + [failing, len(members) - failing, f"{worst['value'] * scale:.1f} {unit}".strip(),
                                 f"{worst['limit'] * scale:.1f} {unit}".strip(), names.pin(worst["endpoint"])])
    text += table("Slew, capacitance and fanout", ["kind", "mode", "corner", "unit", "failing", "near", "worst",
                                                   "limit", "worst pin"], body)

    groups = defaultdict(list)
    for row in rows:
        if row["kind"] == "clock":
            groups[(row["role"], row["mode"], row["corner"], row["unit"])].append(row)
    body = []
    for key, members in sorted(groups.items()):
        worst = min(members, key=lambda row: row["slack_ps"])
        value = "-" if worst["value"] is None else f"{worst['value']:.1f}"
        limit = "-" if worst["limit"] is None else f"{worst['limit']:.1f}"
        count = sum(row.get("count", 1) for row in members)
        body.append(list(key) + [count, value, limit, f"{worst['slack_ps']:+.1f}", names.pin(worst["endpoint"])])
    text += table("Clocks", ["check", "mode", "corner", "unit", "pins", "worst", "limit", "slack", "worst pin"], body)

    body = []
    for check in ("slack", "clocks", "electrical"):
        for item in items[check]:
            if item.get("status") in ("fail", "open"):
                state = item["status"] + (", pending" if item.get("pending") else "")
                body.append([f"{check}:{item['name']}", state, item.get("text", "")])
    text += table("Sign-off items that fail", ["item", "status", "text"], body)
    return text


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-dir", default="build/signoff/full", help="sign-off output folder")
    parser.add_argument("--out", default="build/scripts/triage", help="folder for triage.rst and triage.csv")
    parser.add_argument("--margin", type=float, default=20.0, help="ps of slack under which an endpoint is listed")
    parser.add_argument("--read", nargs=2, metavar=("NAME", "FILE"),
                        help="read one file as the sign-off report NAME (setup.rpt, max_slew.rpt, sta.tsv, ...)")
    parser.add_argument("--names", help="register name map of the synthesized netlist (make register-names)")
    arguments = parser.parse_args()

    names = Names(arguments.names)
    try:
        if arguments.read:
            read_one(*arguments.read, names)
            return
        run(arguments, names)
    except (Unreadable, NamesRefused) as error:
        fail(str(error))
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")


def read_one(name, file, names):
    if name in PATH_REPORTS:
        paths = read_paths(file, PATH_REPORTS[name])
        worst = min(paths, key=lambda path: path["slack"])
        print(f"{file}: {len(paths)} paths, worst {worst['slack'] * 1000:+.1f} ps "
              f"from {names.pin(worst['start'])} to {names.pin(worst['end'])}")
    elif name in CHECK_REPORTS:
        sections = read_checks(file)
        print(f"{file}: {len(sections)} tables, {sum(len(section['rows']) for section in sections)} rows")
    elif name == "sta.tsv":
        facts = read_facts(file)
        print(f"{file}: {len(facts['slacks'])} slack records, {len(facts['sinks'])} sinks")
    else:
        raise Unreadable(f"{name} is not a sign-off report that this script reads")


def run(arguments, names):
    outputs = [os.path.join(arguments.out, name) for name in ("triage.rst", "triage.csv")]
    for output in outputs:
        if os.path.exists(output):
            os.remove(output)
    signoff = arguments.signoff_dir
    report = os.path.join(signoff, "report.json")
    verdict, items = read_items(report)

    expected = set()
    for item in items["slack"]:
        parts = item.get("name", "").split("/")
        if len(parts) == 3 and parts[0] in ("setup", "hold"):
            expected.add((parts[1], parts[2]))
    if not expected:
        raise Unreadable(f"{report}: no setup or hold items name a mode and corner")
    timing = os.path.join(signoff, "timing")
    present = set()
    for mode in os.listdir(timing):
        for corner in os.listdir(os.path.join(timing, mode)) if os.path.isdir(os.path.join(timing, mode)) else []:
            present.add((mode, corner))
    missing = sorted(expected - present)
    if missing:
        raise Unreadable(f"{timing}/{'/'.join(missing[0])}: missing, though {report} times it")
    extra = sorted(present - expected)
    if extra:
        raise Unreadable(f"{timing}/{'/'.join(extra[0])}: not timed in {report}")

    rows = []
    summaries = []
    views = {}
    for mode, corner in sorted(expected, key=lambda view: (view[0] != "func", view[0], "SS FF TT".find(view[1]))):
        folder = os.path.join(timing, mode, corner)
        views[(mode, corner)] = read_view(folder, mode, corner, arguments.margin, rows, summaries)
    clock_items(report, items, views, rows)

    os.makedirs(arguments.out, exist_ok=True)
    for row in rows:
        for key in ("endpoint", "startpoint"):
            if row[key] and names.pin(row[key]) != row[key]:
                row[f"{key}_rtl"] = names.pin(row[key]).rsplit(" (", 1)[0]
    text = summary(signoff, verdict, arguments.margin, rows, summaries, items, names)
    with open(outputs[0], "w") as handle:
        handle.write("\n".join(text))
    with open(outputs[1], "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.1f}" if key.endswith("_ps") and value is not None else
                                   "" if value is None else value) for key, value in row.items()})
    print("\n".join(text))
    print(f"{NAME}: wrote {len(rows)} rows to {outputs[1]}")


if __name__ == "__main__":
    main()

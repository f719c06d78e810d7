#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import textwrap

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CHECKS = {"setup": "max", "hold": "min"}
ACCUM_GROUP = "accum_loop"

# Port groups of flow/views/timing.tcl
PORT_GROUPS = ["ingress", "write_notify", "hit", "egress", "ring"]
PORT_MODE = "func"
REPO = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "flow"))
from register_names import Names, Refused as NamesRefused  # noqa: E402


class Refused(Exception):
    pass


# PATH REPORTS
# The timer warns that 909 ps and 10 ns have no common period. The two clocks
# are asynchronous and every path between them is bounded by set_max_delay, so
# this one warning carries no path and is dropped ahead of the first path.
NO_COMMON_PERIOD = "[WARNING STA-1010] No common period was found between clocks core_clk and ring_clk."


def paths(text, source):
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            found.append(parse(block.rstrip() + "\n", source))
            continue
        lines = [line for line in block.strip().splitlines() if line.strip() != NO_COMMON_PERIOD]
        if lines:
            raise Refused(f"{source}: cannot parse '{lines[0]}' ahead of the first path")
    return found


def parse(block, source):
    path = {"text": block, "source": source}
    for key, label in (("start", "Startpoint"), ("end", "Endpoint"), ("group", "Path Group")):
        found = re.search(rf"^{label}: (\S+(?: delay)?)", block, re.M)
        if not found:
            raise Refused(f"{source}: a path without a {label} line")
        path[key] = found.group(1)
    found = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not found:
        raise Refused(f"{source}: path to {path['end']} has no slack line")
    path["slack"] = float(found.group(1))
    path["launch"], path["capture"] = clock_arrivals(block)
    return path


# Arrival at the launching and the capturing clock pin, from the clock edge of
# its own half of the path. A port takes its reference pin, and a max_delay
# path has no capture clock.
def clock_arrivals(block):
    arrivals = []
    edge = 0.0
    for half in re.split(r"\n\s+[-0-9.]+\s+data arrival time\n", block, maxsplit=1):
        arrival = None
        for line in half.splitlines():
            clock = re.match(r"^\s+[-0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)", line)
            if clock:
                edge = float(clock.group(1))
            pin = re.match(r"^\s+[0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) [v^] \S+/(CLK|clk) \(", line)
            if pin:
                arrival = float(pin.group(1)) - edge
                break
        arrivals.append(arrival)
    return arrivals[0], arrivals[1] if len(arrivals) > 1 else None


def shorten(text):
    """Replace each clock tree by one line with its stage count."""
    kept = []
    tree = None
    for line in text.splitlines():
        if "clock source latency" in line:
            kept.append(line)
            tree = 0
            continue
        if tree is not None:
            if re.search(r"/(CLK|clk) \(", line):
                side = "launch" if not any("data arrival time" in k for k in kept) else "capture"
                kept.append(f"       ...  ({side} clock tree, {tree} stages)")
                kept.append(line)
                tree = None
            else:
                tree += 1
            continue
        kept.append(line)
    if tree is not None:
        raise Refused("a clock tree that reaches no clock pin")
    return "\n".join(kept)


def read_report(folder, mode, corner, check):
    report = folder / "timing" / mode / corner / f"{check}.rpt"
    if not report.is_file():
        raise Refused(f"no report {report}")
    found = paths(report.read_text(), f"{mode}/{corner}/{check}.rpt")
    if not found:
        raise Refused(f"no paths in {report}")
    return found


# STA FACTS
def worst_slacks(folder, mode, corner):
    facts = folder / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        raise Refused(f"no timing facts {facts}")
    worst = {}
    ends = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) == 7:
            ends[(fields[1], fields[5])] = (float(fields[4]), fields[6])
    for side in CHECKS.values():
        if side not in worst:
            raise Refused(f"{facts} has no worst {side} record")
    return worst, ends


# PORT GROUP REPORTS
# Sign-off's path reports keep five paths a group, so the port paths come from
# the views build's flat timing of the same layout, which must give sign-off's
# worst slacks.
def read_port_report(views, corner):
    report = views / f"port_paths_{PORT_MODE}_{corner}.rpt"
    if not report.is_file():
        raise Refused(f"no port path report {report}")
    text = report.read_text()
    worst = dict((side, float(value)) for side, value in re.findall(r"^worst (max|min) (-?[0-9.]+)$", text, re.M))
    sections = {}
    for header, body in re.findall(r"^### (\S+ \S+)\n(.*?)(?=^### |\Z)", text, re.M | re.S):
        group, side = header.split()
        sections[(group, side)] = paths(body, f"{report.name}, through {group}")
    return report, worst, sections


def excerpt(heading, path, note, names):
    lines = [heading, "~" * len(heading), ""]
    if "clock source latency" not in path["text"] and re.search(r"\s(max|min)_delay$", path["text"], re.M):
        clocks = "The bound of this crossing ignores clock latency, so the path has no clock arrival."
    elif path["launch"] is None or path["capture"] is None:
        raise Refused(f"{path['source']}: path to {path['end']} has no clock pin at launch or capture")
    else:
        clocks = (f"Clock arrival at launch {path['launch'] * 1000:.1f} ps, "
                  f"at capture {path['capture'] * 1000:.1f} ps.")
    lines.append(textwrap.fill(
        f"Slack {path['slack'] * 1000:+.1f} ps from {names.pin(path['start'])} to {names.pin(path['end'])} "
        f"({note}). {clocks}",
        width=78))
    lines += ["", "::", ""]
    lines += ["    " + line if line else "" for line in shorten(path["text"]).splitlines()]
    lines.append("")
    return lines


def worst_of(found):
    return min(found, key=lambda path: path["slack"])


def same_slack(first, second):
    return abs(first - second) < 0.0001


def triage(folder, work, names):
    out = work / "triage"
    command = [sys.executable, str(REPO / "signoff/scripts/triage.py"), "--signoff-dir", str(folder),
               "--out", str(out), "--margin", "20"] + (["--names", str(names)] if names else [])
    result = subprocess.run(command, capture_output=True, text=True)
    summary = out / "triage.rst"
    if result.returncode != 0 or not summary.is_file():
        raise Refused(f"the timing triage failed: {(result.stdout + result.stderr).strip()[-300:]}")
    text = summary.read_text()
    verdict = re.search(r"^Sign-off verdict (\S+)\.", text, re.M)
    tables = {}
    for title, body in re.findall(r"^(\S[^\n]*)\n~+\n\n(.*?)(?=\n\S[^\n]*\n~+\n|\Z)", text, re.S | re.M):
        tables[title] = body.rstrip()
    for title in ("Worst slack", "Slew, capacitance and fanout", "Sign-off items that fail"):
        if title not in tables:
            raise Refused(f"{summary} has no table '{title}'")
    if not verdict:
        raise Refused(f"{summary} has no sign-off verdict")
    return verdict.group(1), tables


def failed_checks(folder):
    report = folder / "report.json"
    try:
        checks = json.loads(report.read_text())["checks"]
        return [(name, [f"{item['name']} {item.get('text', '')}".strip() for item in check.get("items", [])
                        if item.get("status") == "fail"])
                for name, check in checks.items() if check.get("status") == "fail"]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise Refused(f"cannot read the checks of {report} ({error})")


def main():
    parser = argparse.ArgumentParser(
        description="worst-path excerpts of one sign-off output folder")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder (build/signoff/full)")
    parser.add_argument("views", type=pathlib.Path, help="the views build's reports (build/scrb/views/reports)")
    parser.add_argument("--run", required=True, help="run that wrote the reports")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--layout", help="layout of record that the run rebuilt, if another run")
    parser.add_argument("--work", type=pathlib.Path, default=REPO / "build/excerpt_paths")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--names", type=pathlib.Path,
                        help="register name map of the run's synthesized netlist (build/scrb/synth/register_names.tsv)")
    args = parser.parse_args()
    try:
        write(args)
    except (Refused, NamesRefused) as error:
        sys.exit(f"excerpt_paths: {error}")


def write(args):
    folder = args.signoff
    if not (folder / "timing").is_dir():
        raise Refused(f"no timing folder in {folder}")
    layout = args.layout or args.run
    names = Names(args.names)
    body = []

    # MODES AND CORNERS
    accum = {}
    facts = {}
    for mode in MODES:
        for corner in CORNERS:
            worst, ends = worst_slacks(folder, mode, corner)
            facts[(mode, corner)] = (worst, ends)
            for check, side in CHECKS.items():
                found = read_report(folder, mode, corner, check)
                path = worst_of(found)
                if not same_slack(path["slack"], worst[side]):
                    raise Refused(
                        f"{mode}/{corner}/{check}.rpt lacks the worst {check} path "
                        f"({worst[side] * 1000:+.1f} ps in sta.tsv, {path['slack'] * 1000:+.1f} ps in the report)")
                body += excerpt(f"{mode}, {corner}, {check}", path, f"``{mode}/{corner}/{check}.rpt``", names)
                group = [candidate for candidate in found if candidate["group"] == ACCUM_GROUP]
                if not group:
                    raise Refused(f"{mode}/{corner}/{check}.rpt has no path of group {ACCUM_GROUP}")
                best = worst_of(group)
                if check not in accum or best["slack"] < accum[check][0]["slack"]:
                    accum[check] = (best, f"``{mode}/{corner}/{check}.rpt``")

    # ACCUMULATE LOOP
    accum_body = []
    for check in CHECKS:
        path, note = accum[check]
        accum_body += excerpt(f"{ACCUM_GROUP}, {check}", path, f"the worst of the four views, {note}", names)

    # PORT GROUPS
    port_body = []
    for corner in CORNERS:
        report, views_worst, sections = read_port_report(args.views, corner)
        worst, ends = facts[(PORT_MODE, corner)]
        for side in CHECKS.values():
            if side not in views_worst or not same_slack(views_worst[side], worst[side]):
                raise Refused(f"{report} does not give sign-off's worst {side} slack")
        for group in PORT_GROUPS:
            for check, side in CHECKS.items():
                found = sections.get((group, side))
                if not found:
                    raise Refused(f"{report} has no {check} path through {group}")
                path = worst_of(found)
                recorded = ends.get((side, end_pin(path)))
                if recorded is None:
                    raise Refused(f"{PORT_MODE}/{corner}/sta.tsv has no {side} record for {end_pin(path)}")
                if path["slack"] < recorded[0] - 0.0001:
                    raise Refused(f"{report} gives {path['slack'] * 1000:+.1f} ps at "
                                  f"{end_pin(path)}, below sign-off's {recorded[0] * 1000:+.1f} ps")
                port_body += excerpt(f"{group}, {corner}, {check}", path,
                                     f"{PORT_MODE} mode, {path['source']}", names)

    verdict, tables = triage(folder, args.work, args.names)
    failed = failed_checks(folder)
    write_file(args, layout, verdict, tables, failed, body, accum_body, port_body)


def end_pin(path):
    pins = re.findall(r"^\s+[0-9.]+\s+[-0-9.]+\s+-?[0-9.]+ [v^] (\S+) \(", path["text"].split("data arrival time")[0],
                      re.M)
    if not pins:
        raise Refused(f"{path['source']}: path to {path['end']} has no end pin")
    return pins[-1]


def write_file(args, layout, verdict, tables, failed, body, accum_body, port_body):
    command = " ".join(shlex.quote(word) for word in [
        "python3", "runs/excerpt_paths.py", "SIGNOFF_DIR", "VIEWS_DIR", "--run", args.run, "--commit", args.commit]
        + (["--layout", args.layout] if args.layout else [])
        + (["--names", "NAMES"] if args.names else []) + ["--out", f"runs/{args.out.name}"])
    if layout != args.run:
        subject = f"Layout of record {layout}, reports of the clean rebuild {args.run} at commit {args.commit}."
    else:
        subject = f"Run {args.run} at commit {args.commit}."
    title = f"Worst paths of {layout}"
    out = [
        f".. Written by runs/excerpt_paths.py from the sign-off output folder of the run and",
        f"   its views reports (SIGNOFF_DIR and VIEWS_DIR, build/signoff/full and",
        f"   build/scrb/views/reports in its checkout) and the register name map of",
        f"   its synthesis (NAMES, build/scrb/synth/register_names.tsv):",
        f"   {command}",
        "",
        title, "=" * len(title), ""]
    out.append(textwrap.fill(
        f"{subject} The paths come from sign-off's timing of the final layout, "
        f"with extracted parasitics, 5% OCV and the committed constraints. Times in the paths are "
        f"in ns, and each clock tree is shortened to its stage count. Clock arrivals are taken at "
        f"the clock pin that launches or captures, and a port path takes the register pin that its "
        f"budget refers to. A register or clock gate that keeps a private netlist name is given by "
        f"its RTL name with the netlist name in parentheses, from the register name map of the "
        f"run's synthesis.", width=78))
    out.append("")
    out.append(textwrap.fill(
        "The worst setup and hold path of each mode and corner, and the accumulate loop, are read "
        "from sign-off's own path reports, and each must equal the worst slack in sign-off's sta.tsv. "
        "Those reports keep five paths a path group, so they hold no port path that is not among the "
        "worst of its clock. The port paths come from the flat timing of the views build of the same "
        "run (flow/views/timing.tcl, functional mode), which must give sign-off's worst setup and "
        "hold slack of the view, and no port path may lie below sign-off's slack at its endpoint.",
        width=78))
    out.append("")

    heading = "Timing triage"
    out += [heading, "-" * len(heading), ""]
    items = "None of its slack, clocks and electrical items fails."
    if tables["Sign-off items that fail"].strip() != "None.":
        items = "Its slack, clocks or electrical items fail:"
    out.append(textwrap.fill(
        f"The timing triage (signoff/scripts/triage.py, margin 20 ps) on the same folder gives the worst "
        f"slack of each mode and corner in ps, with the count of endpoints that fail and of those within "
        f"20 ps. {items}", width=78))
    if tables["Sign-off items that fail"].strip() != "None.":
        out += ["", tables["Sign-off items that fail"]]
    out += ["", tables["Worst slack"], ""]
    out.append("Cell slew, capacitance and fanout within the margin:")
    out += ["", tables["Slew, capacitance and fanout"], ""]
    if failed:
        out.append(f"Sign-off's verdict in this folder is {verdict}, from these failing checks and items:")
        out.append("")
        for name, reasons in failed:
            out += [f"- ``{name}``", ""]
            out += [textwrap.fill(f"- {reason}", width=78, initial_indent="  ", subsequent_indent="    ")
                    for reason in reasons]
            out.append("")
    else:
        out += [f"Sign-off's verdict in this folder is {verdict}.", ""]

    heading = "Modes and corners"
    out += [heading, "-" * len(heading), ""]
    out += body
    heading = "Accumulate loop"
    out += [heading, "-" * len(heading), ""]
    out += accum_body
    heading = "Port groups"
    out += [heading, "-" * len(heading), ""]
    out.append(textwrap.fill(
        "The groups are the port sets of the functional constraints: ingress (in0, in1 and the fetch "
        "request), write_notify (the notify inputs), hit (the notify outputs, ready, ack and hit), egress "
        "and ring, each in both directions unless named. They are timed in functional mode only, whose "
        "budgets they carry. Shift mode gives every port 40% of its period.", width=78))
    out.append("")
    out += port_body
    args.out.write_text("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()

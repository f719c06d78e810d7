import argparse
import csv
import os
import re
import sys

CAP_PERCENT = 52.0
CONE_COLUMNS = ["kind", "group", "endpoints", "failing", "slack", "arrival",
                "stages", "buffers", "fanout", "start", "end"]
PERIODS = ["1000", "909"]
WORST_GROUPS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="the study's build folder")
parser.add_argument("--out", required=True, help="folder for the tables")
parser.add_argument("netlists", nargs="+", help="study folders, the release's first")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"tables: {message}")


def read(netlist, name):
    path = os.path.join(arguments.build, netlist, name)
    if not os.path.exists(path):
        fail(f"missing {path}")
    return path


# SYNTHESIS STATISTICS
def statistics(netlist):
    path = read(netlist, "synth_stat.txt")
    text = open(path).read()
    cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M)
    area = re.search(r"Chip area for module '\\scrb': ([0-9.]+)", text)
    if not cells or not area:
        fail(f"no cell count or chip area in {path}")
    flavours = {"L": 0, "SL": 0, "R": 0}
    registers = 0
    listed = 0
    for count, cell in re.findall(r"^\s+(\d+)\s+[0-9.E+]+\s+(\S+)$", text, re.M):
        if cell == "cells":
            continue
        listed += int(count)
        found = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", cell)
        if found:
            flavours[found.group(2)] += int(count)
            if found.group(1).startswith("DFF"):
                registers += int(count)
        elif cell != "fakeram_256x128":
            fail(f"unknown cell {cell} in {path}")
    if listed != int(cells.group(1)):
        fail(f"{path} lists {listed} cells by type against {cells.group(1)} in total")
    return {"cells": int(cells.group(1)), "area": float(area.group(1)),
            "registers": registers, "flavours": flavours}


def utilization(netlist):
    path = read(netlist, "utilization.txt")
    values = {}
    for line in open(path):
        key, _, value = line.strip().partition("\t")
        try:
            values[key] = float(value)
        except ValueError:
            fail(f"unparsed line in {path}: {line.strip()}")
    for key in ("instance_area_um2", "core_area_um2", "utilization_percent"):
        if key not in values:
            fail(f"no {key} in {path}")
    return values


# Netlists are compared without their source attributes, which hold the
# checkout's path.
def body(netlist):
    path = read(netlist, "1_2_yosys.v")
    return [line for line in open(path) if not line.lstrip().startswith("(* src")]


# TIMING
def cones(netlist, period):
    path = read(netlist, f"cones_{period}.tsv")
    rows = list(csv.reader(open(path), delimiter="\t"))
    if not rows or rows[0] != CONE_COLUMNS:
        fail(f"{path} does not begin with the cone columns")
    result = {"groups": [], "cones": {}}
    for row in rows[1:]:
        if len(row) != len(CONE_COLUMNS):
            fail(f"unparsed line in {path}: {' '.join(row)}")
        record = dict(zip(CONE_COLUMNS, row))
        try:
            if record["kind"] == "period":
                result["period"] = float(record["group"])
            elif record["kind"] == "total":
                result["total"] = {"endpoints": int(record["endpoints"]), "failing": int(record["failing"]),
                                   "slack": float(record["slack"]), "tns": float(record["arrival"])}
            elif record["kind"] in ("group", "cone"):
                for key in ("slack", "arrival"):
                    record[key] = float(record[key])
                for key in ("stages", "buffers", "fanout"):
                    record[key] = int(record[key])
                if record["kind"] == "group":
                    result["groups"].append(record)
                else:
                    result["cones"][record["group"]] = record
            else:
                fail(f"unknown line kind in {path}: {record['kind']}")
        except ValueError:
            fail(f"unparsed line in {path}: {' '.join(row)}")
    if abs(result.get("period", 0) - float(period)) > 0.01:
        fail(f"{path} was not timed at {period} ps")
    for needed in ("u_window.entry_map", "accum_loop"):
        if needed not in result["cones"]:
            fail(f"no {needed} cone in {path}")
    if "total" not in result:
        fail(f"no total line in {path}")
    result["groups"].sort(key=lambda record: record["slack"])
    return result


release = arguments.netlists[0]
release_body = body(release)
release_stats = statistics(release)
release_used = utilization(release)
core = release_used["core_area_um2"]
os.makedirs(arguments.out, exist_ok=True)


def write(name, header, rows):
    with open(os.path.join(arguments.out, name), "w") as out:
        out.write("# written by flow/study_synth/tables.py\n")
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")


# NETLISTS
rows = []
for netlist in arguments.netlists:
    stats = statistics(netlist)
    # A variant that was not floorplanned says so in its row.
    measured = ["not run", "not run", "not run"]
    if netlist == release or os.path.exists(os.path.join(arguments.build, netlist, "utilization.txt")):
        used = utilization(netlist)
        if abs(used["core_area_um2"] - core) > 0.01:
            fail(f"{netlist} was floorplanned in another core ({used['core_area_um2']:.3f} um2)")
        fits = "yes" if round(used["utilization_percent"], 1) <= CAP_PERCENT else "no"
        measured = [f"{used['instance_area_um2']:.1f}", f"{used['utilization_percent']:.3f}", fits]
    same = "yes" if body(netlist) == release_body else "no"
    # The release's floorplan area moved by the change of synthesized area,
    # which holds while the registers and ties are the release's
    derived = 100.0 * (release_used["instance_area_um2"] + stats["area"] - release_stats["area"]) / core
    slvt = stats["flavours"]["SL"]
    rows.append([netlist, same, stats["cells"], f"{stats['area']:.1f}",
                 f"{stats['area'] - release_stats['area']:+.1f}", stats["registers"],
                 stats["flavours"]["L"], slvt, f"{100.0 * slvt / stats['cells']:.1f}",
                 f"{derived:.3f}", *measured])
write("netlists.tsv", ["netlist", "same_as_release", "cells", "area_um2", "area_change_um2",
                       "registers", "lvt_cells", "slvt_cells", "slvt_percent",
                       "utilization_from_area_percent", "floorplan_area_um2",
                       "utilization_percent", "within_52_0"], rows)

# CONES BY PERIOD
rows = []
for netlist in arguments.netlists:
    for period in PERIODS:
        timing = cones(netlist, period)
        entry = timing["cones"]["u_window.entry_map"]
        loop = timing["cones"]["accum_loop"]
        worst = timing["groups"][0]
        registers = [group for group in timing["groups"] if "/" in group["end"]]
        if not registers:
            fail(f"{netlist} has no register endpoint within 300 ps at {period} ps")
        rows.append([netlist, period, f"{timing['total']['slack']:.1f}", f"{timing['total']['tns']:.1f}",
                     timing["total"]["failing"], worst["group"],
                     f"{registers[0]['slack']:.1f}", registers[0]["group"],
                     f"{entry['slack']:.1f}", f"{entry['arrival']:.1f}", entry["stages"],
                     entry["stages"] - entry["buffers"], entry["buffers"],
                     f"{loop['slack']:.1f}", loop["stages"]])
write("cones.tsv", ["netlist", "period_ps", "worst_slack_ps", "tns_ps", "failing_endpoints",
                    "worst_group", "worst_register_slack_ps", "worst_register_group", "entry_map_slack_ps", "entry_map_arrival_ps", "entry_map_stages",
                    "entry_map_logic_stages", "entry_map_buffers", "accum_loop_slack_ps",
                    "accum_loop_stages"], rows)

# WORST ENDPOINT GROUPS AT 909 PS
rows = []
for netlist in arguments.netlists:
    for group in cones(netlist, "909")["groups"][:WORST_GROUPS]:
        rows.append([netlist, group["group"], group["endpoints"], group["failing"],
                     f"{group['slack']:.1f}", f"{group['arrival']:.1f}", group["stages"],
                     group["buffers"], group["fanout"], group["start"], group["end"]])
write("worst_groups.tsv", ["netlist", "group", "endpoints_within_300ps", "failing", "slack_ps",
                           "arrival_ps", "stages", "buffers", "max_fanout", "start", "end"], rows)

print(f"tables: {len(arguments.netlists)} netlists written to {arguments.out}")

#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

NAME = "targets"
INSERTION_LIMIT_PS = 350.0
SLVT_LIMIT_PCT = 28.0
NOTIFY_CYCLES = 3
PLATFORM = "/opt/orfs/flow/platforms/asap7"
CORNERS = ["SS", "TT", "FF"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "targets.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="final database, or the placed one before it exists")
parser.add_argument("--floorplan", required=True, help="database after the floorplan step")
parser.add_argument("--notify-log", required=True, help="log of the top-level bench's notify run")
parser.add_argument("--spef", default="build/signoff/*/parasitics/{corner}.spef",
                    help="extracted parasitics, {corner} standing for SS, TT or FF")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
problems = []


def fail(reason):
    for problem in problems:
        print(f"problem: {problem}")
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def figure(name, value):
    print(f"FIGURE {name} {value}")


# NOTIFY LATENCY
# The bench's monitor fails the run on any answer that is not exactly three
# cycles after its notify, so a passing notify run with notifies on both
# ports gives the latency.
if not os.path.exists(arguments.notify_log):
    fail(f"no bench log {arguments.notify_log}")
bench = open(arguments.notify_log, errors="replace").read()
counts = re.search(r"^notify: (\d+) notifies on port 0, (\d+) on port 1, (\d+) hits$", bench, re.M)
failures = re.findall(r"^(?:BENCH FAIL|%Error|%Fatal).*$|^.*Assertion failed.*$", bench, re.M)
late = re.findall(r"^BENCH FAIL .*notify on port (\d) accepted at edge (\d+) has no answer at edge (\d+)", bench, re.M)
stray = re.findall(r"^BENCH FAIL .*wn(\d)_ack high at edge (\d+) with no notify accepted 3 cycles before", bench, re.M)
for port, accepted, edge in late:
    problems.append(f"the notify on port {port} accepted at edge {accepted} has no answer at edge {edge}")
for port, edge in stray:
    problems.append(f"wn{port}_ack rises at edge {edge} with no notify three cycles before")
if failures and not (late or stray):
    problems.append(f"the notify run failed: {failures[0]}")
if not failures and not re.search(r"^BENCH PASS$", bench, re.M):
    problems.append(f"the notify run in {arguments.notify_log} has no BENCH PASS")
if not counts:
    problems.append(f"{arguments.notify_log} is not the log of a finished notify run")
elif int(counts.group(1)) == 0 or int(counts.group(2)) == 0:
    problems.append("the notify run took no notify on one of the ports")
if not problems:
    figure("notify_latency_cycles", NOTIFY_CYCLES)
    figure("notify_answers", int(counts.group(1)) + int(counts.group(2)))


def openroad(corner, database, log, extra):
    environment = dict(os.environ, TARGETS_CORNER=corner, TARGETS_ODB=database, PLATFORM_DIR=PLATFORM, **extra)
    try:
        with open(log, "w") as output:
            result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "2", SCRIPT], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {arguments.timeout} s (see {log})")
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^\[ERROR", text, re.M):
        fail(f"openroad failed on {database} (see {log})")
    return text


def area(text, log):
    found = re.search(r"^TARGETS area core ([\d.]+) cells ([\d.]+) macros ([\d.]+)$", text, re.M)
    counts = re.search(r"^TARGETS flavours L (\d+) SL (\d+) R (\d+) other (\d+) skipped (\d+)$", text, re.M)
    if not found or not counts:
        fail(f"no area lines in {log}")
    core, cells, macros = map(float, found.groups())
    if core <= 0:
        fail(f"the core area in {log} is zero")
    return 100 * (cells + macros) / core, [int(value) for value in counts.groups()]


for path in (arguments.odb, arguments.floorplan, arguments.sdc):
    if not os.path.exists(path):
        fail(f"no {path}")

# UTILIZATION
log = os.path.join(arguments.out, "floorplan.log")
start, _ = area(openroad("", arguments.floorplan, log, {}), log)
figure("utilization_floorplan_pct", f"{start:.1f}")

# CLOCKS BY CORNER
clock_figures = {}
flavours = None
for corner in arguments.corners:
    files = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib.gz")
        files.append(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib")
    files.append(f"{PLATFORM}/lib/NLDM/fakeram_256x128.lib")
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        fail(f"no Liberty file {missing[0]}")

    # Extracted parasitics count only when they are newer than the database.
    spef = ""
    found = sorted(glob.glob(arguments.spef.format(corner=corner)), key=os.path.getmtime)
    if found and os.path.getmtime(found[-1]) > os.path.getmtime(arguments.odb):
        spef = found[-1]
        print(f"note: {corner} parasitics from {spef}")
    else:
        print(f"note: {corner} has no extraction newer than the database, so wires are estimated from placement "
              "with set_wire_rc (clock nets on M5)")

    log = os.path.join(arguments.out, f"clocks_{corner}.log")
    pins_path = os.path.join(arguments.out, f"clock_pins_{corner}.txt")
    if os.path.exists(pins_path):
        os.remove(pins_path)
    text = openroad(corner, arguments.odb, log, {"TARGETS_LIBS": " ".join(files), "TARGETS_SDC": arguments.sdc,
                                                 "TARGETS_SPEF": spef, "TARGETS_PINS": pins_path})
    if "TARGETS pins written" not in text or not os.path.exists(pins_path):
        fail(f"openroad wrote no clock pins (see {log})")
    if spef and re.search(r"not found", text):
        fail(f"{spef} names objects that the database lacks (see {log})")
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if unannotated and int(unannotated.group(1)):
        print(f"note: {corner} has {unannotated.group(1)} drivers without parasitics (ties and constants among them)")
    utilization, flavours = area(text, log)
    trees = dict(re.findall(r"^TARGETS tree (\w+) (\d+)$", text, re.M))
    if set(trees) != {"core_clk", "ring_clk"}:
        fail(f"no clock tree lines in {log}")

    sinks = []
    unclocked = []
    for line in open(pins_path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "none":
            unclocked.append(fields[2])
            continue
        try:
            sinks.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
        except (IndexError, ValueError):
            fail(f"unreadable clock pin line in {pins_path}: {line.strip()}")
    if not sinks:
        fail(f"no register clock pins in {pins_path}")
    clock_figures[corner] = (sinks, trees, unclocked)

figure("utilization_pct", f"{utilization:.1f}")

# CLOCK FIGURES
sinks, trees, unclocked = next(iter(clock_figures.values()))
for clock, direct in sorted(trees.items()):
    if int(direct) > 0:
        problems.append(f"no clock tree: {direct} register clock pins sit on the {clock} port net, "
                        "so the clock figures need the tree")
for pin in unclocked:
    problems.append(f"no clock reaches the SRAM clock pin {pin}")
for corner, (sinks, trees, unclocked) in clock_figures.items():
    arrivals = [sink[3] for sink in sinks]
    srams = [sink[3] for sink in sinks if sink[1] == "fakeram_256x128"]
    slews = [sink[4] for sink in sinks]
    figure(f"clock_insertion_mean_{corner}_ps", f"{sum(arrivals) / len(arrivals):.1f}")
    figure(f"clock_insertion_max_{corner}_ps", f"{max(arrivals):.1f}")
    if srams:
        figure(f"sram_clock_insertion_mean_{corner}_ps", f"{sum(srams) / len(srams):.1f}")
        figure(f"sram_clock_insertion_max_{corner}_ps", f"{max(srams):.1f}")
    for clock in ("core_clk", "ring_clk"):
        own = [sink[3] for sink in sinks if sink[0] == clock]
        if own:
            figure(f"clock_skew_{clock}_{corner}_ps", f"{max(own) - min(own):.1f}")
    figure(f"clock_slew_mean_{corner}_ps", f"{sum(slews) / len(slews):.1f}")
    figure(f"clock_slew_max_{corner}_ps", f"{max(slews):.1f}")
    if corner == "SS":
        worst = max(sinks, key=lambda sink: sink[3])
        if worst[3] > INSERTION_LIMIT_PS:
            problems.append(f"clock insertion at SS reaches {worst[3]:.1f} ps at {worst[2]}, "
                            f"over {INSERTION_LIMIT_PS:g} ps")
if "SS" not in clock_figures:
    problems.append("the SS corner was not timed, so the insertion limit is unchecked")

# SLVT SHARE
# Counted over standard cells, with tap, fill and decap cells left out.
lvt, slvt, rvt, other, skipped = flavours
cells = lvt + slvt + rvt + other
share = 100 * slvt / cells
figure("standard_cells", cells)
figure("slvt_cells", slvt)
figure("slvt_share_pct", f"{share:.1f}")
if other:
    problems.append(f"{other} standard cells have no flavour in their names")
if share > SLVT_LIMIT_PCT:
    problems.append(f"SLVT cells are {share:.1f}% of standard cells, over {SLVT_LIMIT_PCT:g}%")

# VERDICT
if problems:
    fail(f"{len(problems)} targets missed, the first: {problems[0]}")
print(f"PASS {NAME}")

#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

NAME = "xcheck"
CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--files", nargs="+", help="RTL files in place of the design's own")
parser.add_argument("--bench", default="signoff/scripts/xcheck_tb.sv")
parser.add_argument("--macro-model", default="tb/models/fakeram_256x128.sv")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def run(command, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {arguments.timeout} s (see {log})")
    return result.returncode, open(log).read()


# SOURCES
rtl = arguments.files
if not rtl:
    try:
        rtl = json.load(open(arguments.design))["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the RTL list from {arguments.design} ({error})")
sources = rtl + [arguments.macro_model, CELL_MODELS, arguments.bench]
missing = [path for path in sources if not os.path.exists(path)]
if missing:
    fail(f"missing {', '.join(missing)}")

# COMPILE
compiled = os.path.join(arguments.out, "xcheck.vvp")
if os.path.exists(compiled):
    os.remove(compiled)
status, log = run(["iverilog", "-g2012", "-o", compiled, "-s", "xcheck_tb"] + sources,
                  os.path.join(arguments.out, "compile.log"))
errors = [line for line in log.splitlines() if re.search(r":\d+: (\w+ )?error", line)]
approximations = [line for line in log.splitlines() if re.search(r":\d+: sorry", line)]
if status != 0 or not os.path.exists(compiled):
    for line in errors:
        print(f"problem: {line}")
    first = (errors + approximations + [f"iverilog exited with {status}"])[0]
    fail(f"Icarus cannot compile the sources ({len(errors)} errors), the first: {first}")

# Icarus makes an always block that reads a constant part of a vector
# sensitive to the whole vector, which changes no result, so these lines are
# listed and not judged. Any other construct that Icarus only partly supports
# in the RTL or the bench fails the check.
unsupported = []
for line in approximations:
    if not line.startswith(tuple(rtl + [arguments.bench])):
        continue
    if "constant selects in always_* processes" in line:
        print(f"note: {line}")
    else:
        unsupported.append(line)
if unsupported:
    for line in unsupported:
        print(f"problem: {line}")
    fail(f"Icarus only partly supports {len(unsupported)} constructs, the first: {unsupported[0]}")

# SIMULATE
status, log = run(["vvp", "-n", compiled], os.path.join(arguments.out, "xcheck.log"))
if status != 0:
    fail(f"vvp exited with {status} (see {arguments.out}/xcheck.log)")
if "XCHECK watchdog" in log:
    fail("the bench hit its watchdog")
finished = re.search(r"^XCHECK checked (\d+) ports for (\d+) cycles$", log, re.M)
released = re.findall(r"^XCHECK (core|ring) reset released at ([0-9.]+) ns$", log, re.M)
if not finished or len(released) != 2:
    fail(f"the bench did not finish its run (see {arguments.out}/xcheck.log)")
unknown = re.findall(r"^XCHECK unknown (\w+) = (\S+) in cycle (\d+) after the resets$", log, re.M)

# VERDICT
print(f"FIGURE xcheck_ports {finished.group(1)}")
print(f"FIGURE xcheck_idle_cycles {finished.group(2)}")
print(f"FIGURE xcheck_unknown_ports {len(unknown)}")
for port, value, cycle in unknown:
    print(f"problem: {port} is {value} in cycle {cycle} after the resets")
if unknown:
    port, value, cycle = unknown[0]
    fail(f"{len(unknown)} control outputs are unknown after the resets, the first: {port} = {value} in cycle {cycle}")
print(f"PASS {NAME}")

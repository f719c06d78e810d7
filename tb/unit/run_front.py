#!/usr/bin/env python3

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_CELLS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

FRONT = ["scrb_ingress.sv", "scrb_gf_lanes.sv", "scrb_window.sv", "scrb_accum.sv", "scrb_clock_gate.sv"]

# bench, RTL files, parameterized by depth, runs (plusargs)
BENCHES = [
    ("ingress_tb", ["scrb_ingress.sv"], False, [[]]),
    ("gf_lanes_tb", ["scrb_gf_lanes.sv"], True, [[]]),
    ("accum_tb", ["scrb_accum.sv", "scrb_clock_gate.sv"], True, [[]]),
    ("window_tb", ["scrb_window.sv"], True, [[]]),
    ("front_tb", FRONT, True, [
        ["+order=granule"],
        ["+order=staggered"],
        ["+order=lockstep"],
        ["+order=split"],
        ["+order=random", "+members=0", "+stripes=40", "+gap=20"],
        ["+order=random", "+members=0", "+stripes=40", "+inject=2"],
        ["+order=split", "+members=0", "+stripes=30", "+inject=1", "+hold=769"],
        ["+order=granule", "+members=4", "+stripes=20"],
    ]),
]


def build(bench, files, depth, rtl, out, jobs):
    sources = [os.path.join(ROOT, "tb", "unit", bench + ".sv")]
    sources += [os.path.join(rtl, name) for name in files]
    if "scrb_clock_gate.sv" in files:
        sources.append(KIT_CELLS)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench,
               "-Mdir", out, "-o", bench]
    if depth is not None:
        command.append("-GDEPTH=%d" % depth)
    os.makedirs(out, exist_ok=True)
    result = subprocess.run(command + sources, capture_output=True, text=True)
    if result.returncode != 0:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line))
    return result.returncode == 0


def run(binary, plusargs, name):
    result = subprocess.run([binary] + plusargs, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
    verdicts = [line for line in lines if ": PASS" in line or ": FAIL" in line]
    for line in lines:
        if "stripe_cycles" in line or ": FAIL" in line or line.startswith("ERROR"):
            print("  " + line)
    passed = result.returncode == 0 and len(verdicts) == 1 and ": PASS" in verdicts[0]
    print("%s %s %s" % ("PASS" if passed else "FAIL", name, " ".join(plusargs)))
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
parser.add_argument("--build", default=os.path.join(ROOT, "build", "front", "unit"))
parser.add_argument("--depths", default="8,12")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--only", default="")
args = parser.parse_args()

if shutil.which("verilator") is None or not os.path.exists(KIT_CELLS):
    print("FAIL: verilator or the kit cell models are missing")
    sys.exit(1)

failures = 0
total = 0
for bench, files, by_depth, runs in BENCHES:
    if args.only and bench not in args.only.split(","):
        continue
    depths = [int(value) for value in args.depths.split(",")] if by_depth else [None]
    for depth in depths:
        name = bench if depth is None else "%s DEPTH=%d" % (bench, depth)
        out = os.path.join(args.build, bench if depth is None else "%s_%d" % (bench, depth))
        if not build(bench, files, depth, args.rtl, out, args.jobs):
            print("FAIL %s: build" % name)
            failures += 1
            total += 1
            continue
        for plusargs in runs:
            total += 1
            if not run(os.path.join(out, bench), plusargs, name):
                failures += 1

if total == 0:
    print("FAIL: no testbench ran")
    sys.exit(1)
print("%d of %d runs passed" % (total - failures, total))
sys.exit(1 if failures else 0)

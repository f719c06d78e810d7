#!/usr/bin/env python3
"""Builds and runs every unit bench in tb/unit with Verilator.

Each bench is built against the whole RTL folder, the SRAM model and the
kit's sequential cell models (for the clock gate cell), with the window depth
of the design where the bench takes a DEPTH parameter. A bench passes when it
builds, exits with status 0, prints a passing verdict (a line with PASS, or
"N passed, 0 failed") and prints no line that reports a failure. A bench that
does not build, times out or prints no verdict fails.
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SEQUENTIAL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
FAILURE = re.compile(r"FAIL|%Error|Assertion failed|^ERROR|\$fatal", re.MULTILINE)
VERDICT = re.compile(r"\bPASS\b|^\d+ passed, 0 failed$", re.MULTILINE)


def bench_names(selected):
    names = sorted(os.path.basename(path)[:-3] for path in glob.glob(os.path.join(ROOT, "tb", "unit", "*_tb.sv")))
    if selected:
        unknown = sorted(set(selected) - set(names))
        if unknown:
            sys.exit("run_units: no bench named " + ", ".join(unknown))
        names = [name for name in names if name in selected]
    return names


def run_bench(name, rtl, out, depth, timeout):
    source = os.path.join(ROOT, "tb", "unit", name + ".sv")
    with open(source) as handle:
        takes_depth = re.search(r"parameter\s+int\s+DEPTH\b", handle.read()) is not None
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", name, "-Mdir", work, "-o", name]
    if takes_depth:
        command.append("-GDEPTH=%d" % depth)
    command += [source] + sorted(glob.glob(os.path.join(rtl, "*.sv")))
    command += [os.path.join(ROOT, "tb", "models", "fakeram_256x128.sv"), SEQUENTIAL_MODELS]
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "build timed out after %d s" % timeout
    with open(os.path.join(out, name + ".build.log"), "w") as handle:
        handle.write(built.stdout + built.stderr)
    if built.returncode != 0:
        errors = [line for line in (built.stdout + built.stderr).splitlines() if "%Error" in line]
        return False, "does not build: " + (errors[0] if errors else "exit status %d" % built.returncode)
    try:
        ran = subprocess.run([os.path.join(work, name)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "run timed out after %d s" % timeout
    output = ran.stdout + ran.stderr
    with open(os.path.join(out, name + ".run.log"), "w") as handle:
        handle.write(output)
    failure = FAILURE.search(output)
    verdicts = [line for line in output.splitlines() if VERDICT.search(line)]
    if ran.returncode != 0:
        return False, "exit status %d%s" % (ran.returncode, ": " + failure.group(0) if failure else "")
    if failure:
        line = output[:failure.end()].splitlines()[-1] + output[failure.end():].split("\n", 1)[0]
        return False, "reports a failure: " + line.strip()
    if not verdicts:
        return False, "prints no verdict"
    return True, verdicts[-1].strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("benches", nargs="*", help="bench names (default: every bench)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit"), help="build folder")
    parser.add_argument("--depth", type=int, default=9, help="window depth (WINDOW_DEPTH)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each build and each run")
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        sys.exit("run_units: verilator is not installed")
    if not os.path.exists(SEQUENTIAL_MODELS):
        sys.exit("run_units: %s is missing" % SEQUENTIAL_MODELS)
    names = bench_names(args.benches)
    if not names:
        sys.exit("run_units: no unit bench found")
    os.makedirs(args.out, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run_bench(name, args.rtl, args.out, args.depth, args.timeout), names))
    for name, (passed, detail) in zip(names, results):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    failed = sum(1 for passed, _ in results if not passed)
    print("%d of %d unit benches passed" % (len(names) - failed, len(names)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

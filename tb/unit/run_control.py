#!/usr/bin/env python3

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

BENCHES = [
    ("lock_tb", ["scrb_lock.sv"]),
    ("queue_tb", ["scrb_queue.sv"]),
]


def build(bench, files, rtl, out, jobs):
    sources = [os.path.join(ROOT, "tb", "unit", bench + ".sv")]
    sources += [os.path.join(rtl, name) for name in files]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench,
               "-Mdir", out, "-o", bench]
    os.makedirs(out, exist_ok=True)
    result = subprocess.run(command + sources, capture_output=True, text=True)
    if result.returncode != 0:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line))
    return result.returncode == 0


def run(binary, name):
    result = subprocess.run([binary], capture_output=True, text=True)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if not line.startswith("-")]
    verdicts = [line for line in lines if " TB PASS" in line or " TB FAIL" in line]
    for line in lines:
        if line.startswith("ERROR") or "Assertion failed" in line or " TB " in line:
            print("  " + line)
    passed = result.returncode == 0 and len(verdicts) == 1 and " TB PASS" in verdicts[0]
    print("%s %s" % ("PASS" if passed else "FAIL", name))
    return passed


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
parser.add_argument("--build", default=os.path.join(ROOT, "build", "control", "unit"))
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()

if shutil.which("verilator") is None:
    print("FAIL: verilator is missing")
    sys.exit(1)

passed = 0
failed = 0
for bench, files in BENCHES:
    out = os.path.join(args.build, bench)
    if build(bench, files, args.rtl, out, args.jobs) and run(os.path.join(out, bench), bench):
        passed += 1
    else:
        failed += 1

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed or not passed else 0)

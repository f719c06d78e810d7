#!/usr/bin/env python3
import argparse
import collections
import itertools
import pathlib
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

REPO = pathlib.Path(__file__).resolve().parent.parent
PATCH = REPO / "runs" / "fetch_orders_rate.patch"
RTL_FILES = ["scrb_sync", "scrb_clock_gate", "scrb_sram", "scrb_ingress", "scrb_gf_lanes", "scrb_window",
             "scrb_accum", "scrb_syndrome", "scrb_localizer", "scrb_egress", "scrb_lock", "scrb_queue",
             "scrb_regs", "scrb_ring", "scrb"]
SEQUENTIAL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
RATE = re.compile(r"^RATE mean (\d+) worst (\d+)$", re.MULTILINE)

# Order codes of the bench
OWN_ORDERS = {0: "member-major", 1: "staggered member-major", 2: "beat-major"}
SHARED_ORDERS = {3: "offset by offset", 4: "random", 5: "two granules, opened in pairs",
                 8: "two granules, opened in turn"}
PICKS = {0: "oldest", 1: "either", 2: "newest"}

# First table of the Throughput section, and the bound of the second
FIRST_TABLE = {(4, 0): 513, (4, 1): 641, (5, 0): 640, (5, 1): 705, (6, 0): 768, (6, 1): 769}
SECOND_TABLE = {(4, 0): 528, (4, 1): 784, (5, 0): 640, (5, 1): 788, (6, 0): 768, (6, 1): 792}


def first_table(members, strip):
    return FIRST_TABLE.get((members, strip), 128 * members)


def second_table(members, strip):
    return SECOND_TABLE.get((members, strip), first_table(members, strip))


# JOBS
def legal_jobs(depths, seeds, long_seeds):
    for depth, strip, members in itertools.product(depths, (0, 1), (4, 5, 6, 7, 16)):
        count = long_seeds if members == 16 else seeds
        variants = [(order, 0, False) for order in OWN_ORDERS]
        variants += [(order, pick, eager) for order in (3, 4) for pick in PICKS for eager in (False, True)]
        variants += [(5, 0, False), (8, 0, False)]
        for (order, pick, eager), seed in itertools.product(variants, range(1, count + 1)):
            args = ["+members=%d" % members, "+strip=%d" % strip, "+order=%d" % order, "+pick=%d" % pick]
            if eager:
                args.append("+eager")
            kind = "own" if order in OWN_ORDERS else "shared"
            yield dict(depth=depth, seed=seed, members=members, strip=strip, kind=kind, order=order,
                       pick=pick, eager=eager, args=args)


def broken_jobs(depths, seeds):
    for depth, members, order, seed in itertools.product(depths, (4, 7, 8, 12, 16), (3, 4), range(1, seeds + 1)):
        base = ["+members=%d" % members, "+strip=0", "+order=%d" % order]
        yield dict(depth=depth, seed=seed, members=members, strip=0, kind="overtaken", order=order, pick=2,
                   eager=True, args=base + ["+pick=2", "+eager", "+overtake"])
        yield dict(depth=depth, seed=seed, members=members, strip=0, kind="early", order=order, pick=1,
                   eager=False, args=base + ["+pick=1", "+early"])


# BUILD AND RUN
def build(out, depth):
    work = out / ("depth%d" % depth)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-DWINDOW_DEPTH=%d" % depth,
               "--top-module", "scrb_tb", "--Mdir", str(work), "-o", "bench",
               # The bench's largest C++ file takes hours at -O1 and a minute at -O0
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1",
               "-I" + str(out / "tb"), str(REPO / "tb" / "models" / "fakeram_256x128.sv"), SEQUENTIAL_MODELS]
    command += [str(REPO / "rtl" / (name + ".sv")) for name in RTL_FILES]
    command.append(str(out / "tb" / "scrb_tb.sv"))
    built = subprocess.run(command, capture_output=True, text=True)
    (out / ("build_depth%d.log" % depth)).write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.exit("fetch_orders_rate: the bench at depth %d does not build (%s)" % (depth, out))
    return work / "bench"


def run(binary, job, extra):
    command = [str(binary), "+verilator+seed+%d" % job["seed"], "+test=rate"] + job["args"] + extra
    command.append("+period_ns=1")
    ran = subprocess.run(command, capture_output=True, text=True, cwd=REPO, timeout=600)
    output = ran.stdout + ran.stderr
    found = RATE.search(output)
    passed = ran.returncode == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output and found
    if not passed:
        job["error"] = " ".join(command) + "\n" + output[-2000:]
        return job
    job["mean"] = int(found.group(1))
    job["worst"] = int(found.group(2))
    return job


# TABLES
def table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return "\n".join(lines) + "\n"


def summary(results):
    largest = collections.defaultdict(int)
    counts = collections.Counter()
    for job in results:
        key = (job["kind"], job["members"], job["strip"])
        largest[key] = max(largest[key], job["mean"])
        counts[key] += 1
    rows = []
    for members, strip in itertools.product((4, 5, 6, 7, 16), (0, 1)):
        if ("own", members, strip) not in counts:
            continue
        rows.append([members, "yes" if strip else "no",
                     first_table(members, strip), largest[("own", members, strip)], counts[("own", members, strip)],
                     second_table(members, strip), largest[("shared", members, strip)],
                     counts[("shared", members, strip)]])
    text = table("Sustained cycles a stripe, orders that keep the fetch rules",
                 ["N", "correction", "first table", "own granules, largest", "runs", "second table or first",
                  "shared granules, largest", "runs"], rows)
    rows = []
    for members in (4, 7, 8, 12, 16):
        if ("early", members, 0) not in counts:
            continue
        rows.append([members, first_table(members, 0), largest[("overtaken", members, 0)],
                     largest[("early", members, 0)], counts[("early", members, 0)]])
    text += "\n" + table("Sustained cycles a stripe, orders that break a rule, no correction",
                         ["N", "first table", "one granule overtaken, largest", "stripe after next early, largest",
                          "runs each"], rows)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(REPO / "build" / "fetch_orders_rate"))
    parser.add_argument("--depths", default="9,12")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--long-seeds", type=int, default=5)
    parser.add_argument("--broken-seeds", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--plusargs", default="", help="added to every run")
    options = parser.parse_args()
    if shutil.which("verilator") is None or shutil.which("patch") is None:
        sys.exit("fetch_orders_rate: verilator and patch are needed")

    out = pathlib.Path(options.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    (out / "tb").mkdir(parents=True)
    shutil.copy(REPO / "tb" / "scrb_tb.sv", out / "tb" / "scrb_tb.sv")
    subprocess.run(["patch", "-s", "-d", str(out), "-p1", "-i", str(PATCH)], check=True)

    depths = [int(depth) for depth in options.depths.split(",")]
    binaries = {depth: build(out, depth) for depth in depths}
    jobs = list(legal_jobs(depths, options.seeds, options.long_seeds))
    jobs += list(broken_jobs(depths, options.broken_seeds))
    extra = options.plusargs.split()
    with ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda job: run(binaries[job["depth"]], job, extra), jobs))

    with open(out / "runs.tsv", "w") as handle:
        handle.write("depth\tseed\tmembers\tstrip\tkind\torder\tpick\teager\tmean\tworst\n")
        for job in results:
            handle.write("\t".join(str(job.get(field, "failed")) for field in
                                   ("depth", "seed", "members", "strip", "kind", "order", "pick", "eager", "mean",
                                    "worst")) + "\n")
    failed = [job for job in results if "error" in job]
    if failed:
        (out / "failed.log").write_text("\n\n".join(job["error"] for job in failed))
        sys.exit("fetch_orders_rate: %d of %d runs failed, first: %s" %
                 (len(failed), len(results), failed[0]["error"].splitlines()[0]))
    text = summary(results)
    (out / "summary.rst").write_text(text)
    print(text, end="")
    print("fetch_orders_rate: %d runs passed at depths %s" % (len(results), options.depths))


if __name__ == "__main__":
    main()

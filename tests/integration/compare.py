import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True, help="ports_func_CORNER.tsv of the block's own timing")
parser.add_argument("--top", required=True, help="the pair's slacks at the same corner")
parser.add_argument("--corner", required=True)
parser.add_argument("--below", type=float, required=True, help="how far the top may read below flat, ps")
args = parser.parse_args()

failures = []


def slack(text):
    return None if text == "-" else float(text)


def rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


flat = {row["port"]: row for row in rows(args.flat)}
top = {row["port"]: row for row in rows(args.top)}
if not flat or not top:
    sys.exit(f"compare: no slacks in {args.flat if not flat else args.top}")

# PORTS
# Each block port that has a slack in the flat timing needs one at the top in
# every drive group where the top has that port.
groups = {}
better = {}
for name, row in flat.items():
    for side in ("setup", "hold"):
        expected = slack(row[side])
        if expected is None:
            continue
        for group in ("g0", "g1"):
            top_name = f"{group}_{name}"
            if top_name not in top:
                continue
            measured = slack(top[top_name][side])
            if measured is None:
                failures.append(f"{args.corner} {side} {top_name}: no path at the top, {expected:+.1f} ps flat")
                continue
            if measured > expected:
                better.setdefault((row["group"], side), []).append(f"{top_name} {measured - expected:+.1f}")
            worst = groups.setdefault((row["group"], side), {"flat": expected, "top": measured, "ports": 0})
            worst["flat"] = min(worst["flat"], expected)
            worst["top"] = min(worst["top"], measured)
            worst["ports"] += 1

# PORT GROUPS
print(f"{args.corner}: worst slack by port group, top against flat (ps), at most flat and {args.below:.1f} ps below it")
print(f"  {'group':14} {'check':6} {'ports':>5} {'flat':>9} {'top':>9} {'top-flat':>9}")
for (group, side), worst in groups.items():
    difference = worst["top"] - worst["flat"]
    print(f"  {group:14} {side:6} {worst['ports']:5d} {worst['flat']:9.1f} {worst['top']:9.1f} {difference:+9.1f}")
    if difference > 0:
        failures.append(f"{args.corner} {side} {group}: top {worst['top']:+.1f} ps reads better than flat "
                        f"{worst['flat']:+.1f} ps")
    elif difference < -args.below:
        failures.append(f"{args.corner} {side} {group}: top {worst['top']:+.1f} ps lies more than "
                        f"{args.below:.1f} ps below flat {worst['flat']:+.1f} ps")

# No single port may read better at the top than flat
for (group, side), ports in better.items():
    failures.append(f"{args.corner} {side} {group}: {len(ports)} ports read better than flat, "
                    f"{', '.join(ports[:3])} ps")

# RING LINK
# Instance 0's ring output into instance 1's ring input is timed through both
# models. It has no flat counterpart and must meet setup and hold.
links = [row for name, row in top.items() if name.startswith("link:")]
if not links:
    failures.append(f"{args.corner}: no ring link pins at the top")
for side in ("setup", "hold"):
    values = [slack(row[side]) for row in links]
    if None in values:
        failures.append(f"{args.corner} {side} ring link: a pin has no path")
        continue
    if values:
        print(f"  ring link      {side:6} {len(values):5d} {'':>9} {min(values):9.1f}")
        if min(values) < 0:
            failures.append(f"{args.corner} {side} ring link: {min(values):+.1f} ps")

for failure in failures:
    print(f"FAIL {failure}")
print(f"{args.corner}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)

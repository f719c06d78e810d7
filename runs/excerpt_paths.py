#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import textwrap

GROUPS = ["core_clk", "accum_loop"]
VIEWS = [
    ("func", "SS", "setup"),
    ("func", "FF", "hold"),
    ("shift", "SS", "setup"),
    ("shift", "FF", "hold"),
]


def paths(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block.rstrip() + "\n"


def group_of(path):
    found = re.search(r"^Path Group: (\S+)", path, re.M)
    if not found:
        raise ValueError("a path without a Path Group line")
    return found.group(1)


def slack_of(path):
    found = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
    if not found:
        raise ValueError("a path without a slack line")
    return float(found.group(1))


def shorten(path):
    """Replace each clock tree by one line with its stage count."""
    lines = path.splitlines()
    kept = []
    tree = None
    for line in lines:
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
        raise ValueError("a clock tree that reaches no clock pin")
    return "\n".join(kept)


def main():
    parser = argparse.ArgumentParser(
        description="worst path of each group from sign-off's timing reports")
    parser.add_argument("timing", type=pathlib.Path, help="sign-off's timing folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    title = f"Worst paths of {args.run}"
    out = [title, "=" * len(title), ""]
    out.append(textwrap.fill(
        f"The worst path of each group in each view, from sign-off's timing of "
        f"the final layout of {args.run}, with extracted parasitics, 5% OCV and "
        f"the committed constraints. Times are in ns, and each clock tree is "
        f"shortened to its stage count. This file is written by "
        f"``runs/excerpt_paths.py``.", width=78))
    out.append("")
    for mode, corner, check in VIEWS:
        report = args.timing / mode / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"excerpt_paths: no report {report}")
        worst = {}
        for path in paths(report):
            group = group_of(path)
            if group in GROUPS and group not in worst:
                worst[group] = path
        if not worst:
            sys.exit(f"excerpt_paths: no path of {', '.join(GROUPS)} in {report}")
        for group in GROUPS:
            if group not in worst:
                continue
            path = worst[group]
            heading = f"{mode}, {corner}, {check}, {group}"
            out += [heading, "-" * len(heading), ""]
            out.append(f"Slack {slack_of(path) * 1000:+.1f} ps (``{mode}/{corner}/{check}.rpt``).")
            out += ["", "::", ""]
            out += ["    " + line if line else "" for line in shorten(path).splitlines()]
            out.append("")
    args.out.write_text("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()

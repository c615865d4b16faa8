#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def paths(report):
    # each path block of an OpenSTA report with its slack
    text = Path(report).read_text()
    for block in re.split(r"\n(?=Startpoint:)", text):
        if not block.startswith("Startpoint:"):
            continue
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if match is None:
            raise SystemExit(f"{report}: a path without a slack line")
        yield float(match.group(1)), block.rstrip()


parser = argparse.ArgumentParser()
parser.add_argument("timing", help="sign-off's timing folder of one level")
parser.add_argument("output")
parser.add_argument("--run", required=True)
parser.add_argument("--mode", default="func")
arguments = parser.parse_args()

lines = [f"Worst setup and hold path at each corner, mode {arguments.mode}, run {arguments.run}.",
         f"Written by scripts/path_excerpts.py from sign-off's reports in {arguments.timing}.",
         "Times in ns, capacitance in fF.", ""]
for corner in ("SS", "TT", "FF"):
    for check in ("setup", "hold"):
        report = Path(arguments.timing) / arguments.mode / corner / f"{check}.rpt"
        found = list(paths(report))
        if not found:
            raise SystemExit(f"{report}: no path")
        slack, block = min(found, key=lambda item: item[0])
        lines += [f"== {arguments.mode} {corner} {check}: {slack * 1000:.2f} ps", "", block, ""]
Path(arguments.output).write_text("\n".join(lines))

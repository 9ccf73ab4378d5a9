#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def paths(report):
    text = Path(report).read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise SystemExit(f"WORST PATHS FAIL: a path in {report} has no slack line")
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        arrival_part = block.split("data arrival time")[0]
        stages = []
        for line in arrival_part.splitlines():
            cell = re.search(r"\s(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$", line)
            if cell:
                stages.append((float(cell.group(1)), cell.group(3), cell.group(4)))
        # The data path starts at the startpoint's own pin; the lines before it are its clock.
        first = next((index for index, stage in enumerate(stages) if stage[1].startswith(start + "/")), 0)
        found.append((float(slack.group(1)), start, end, group.group(1) if group else "", stages[first:]))
    if not found:
        raise SystemExit(f"WORST PATHS FAIL: no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--stages", type=int, default=4, help="largest delays listed")
    args = parser.parse_args()

    for mode in ("func", "shift"):
        for check, corner in (("setup", "ss_100C_1v60"), ("hold", "ff_n40C_1v95")):
            report = Path(args.timing) / mode / corner / f"{check}.rpt"
            if not report.exists():
                raise SystemExit(f"WORST PATHS FAIL: {report} is missing")
            slack, start, end, group, stages = min(paths(report), key=lambda path: path[0])
            print(f"{mode} {check} at {corner}: slack {slack:+.3f} ns, group {group}")
            print(f"  from {start}")
            print(f"  to   {end}")
            for delay, pin, cell in sorted(stages, reverse=True)[:args.stages]:
                print(f"  {delay:6.3f} ns  {pin} ({cell})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

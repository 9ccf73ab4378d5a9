#!/usr/bin/env python3
"""Overflowing gcell edges of a global route, counted by region of the macro floorplan."""

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"CONGESTION REGIONS FAIL {message}")
    sys.exit(1)


# FLOORPLAN
def read_macros(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no units")
    units = int(units.group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes:
        fail(f"no macro of {', '.join(lef_paths)} is placed in {def_path}")
    return boxes


def bands(spans):
    """Merge overlapping spans into the bands that the macros occupy, in ascending order."""
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def locate(value, spans):
    """('macro', i) inside span i, ('gap', i) below span i, ('gap', len) above the last."""
    for index, (low, high) in enumerate(spans):
        if value < low:
            return "gap", index
        if value <= high:
            return "macro", index
    return "gap", len(spans)


def region(x, y, columns, rows):
    column_kind, column = locate(x, columns)
    row_kind, row_from_south = locate(y, rows)
    # Macro rows and the channels between them count from the north.
    row = len(rows) - row_from_south
    if row_kind == "macro":
        row_name = f"macro row {row}"
    elif row_from_south == 0:
        row_name = "south channel"
    elif row_from_south == len(rows):
        row_name = "north gap"
    else:
        row_name = f"channel {row}-{row + 1}"
    if column_kind == "macro":
        column_name = f"column {column + 1}"
    elif column == 0:
        column_name = "west gap"
    elif column == len(columns):
        column_name = "east gap"
    else:
        column_name = f"vertical channel {column}"
    if row_kind == "macro" and column_kind == "macro":
        return f"over the macro of {row_name}, {column_name}"
    return f"{row_name}, {column_name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the macros' LEF files")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    boxes = read_macros(args.def_path, args.lef)
    columns = bands((box[0], box[2]) for box in boxes)
    rows = bands((box[1], box[3]) for box in boxes)

    text = open(args.report).read()
    entries = text.count("violation type:")
    found = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if len(found) != entries:
        fail(f"{args.report}: {entries} entries, {len(found)} read")
    counts = Counter()
    for _, x0, y0, x1, y1 in found:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        counts[region(x, y, columns, rows)] += 1
    total = sum(counts.values())
    print(f"overflowing gcell edges {total}, by region (macro rows counted from the north)")
    for name, count in counts.most_common(args.top):
        print(f"{count:6d}  {100.0 * count / max(total, 1):5.1f}%  {name}")
    rest = total - sum(count for _, count in counts.most_common(args.top))
    if rest:
        print(f"{rest:6d}  {100.0 * rest / total:5.1f}%  elsewhere")


if __name__ == "__main__":
    main()

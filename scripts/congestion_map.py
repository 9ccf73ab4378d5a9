#!/usr/bin/env python3
import argparse
import re
import struct
import zlib


def read_macros(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    boxes = []
    for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, boxes


def read_congestion(report_path):
    cells = []
    text = open(report_path).read()
    pattern = r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for overflow, x0, y0, x1, y1 in re.findall(pattern, text):
        cells.append((int(overflow), float(x0), float(y0), float(x1), float(y1)))
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    die, macros = read_macros(args.def_path, args.lef)
    cells = read_congestion(args.report)
    scale = args.width / die[2]
    height = int(die[3] * scale) + 1
    pixels = [[20, 20, 20] * args.width for _ in range(height)]

    def fill(box, colour):
        x0, y0, x1, y1 = (int(v * scale) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(args.width, x1 + 1)):
                row[3 * x:3 * x + 3] = colour

    for box in macros:
        fill(box, [70, 90, 140])
    worst = max([c[0] for c in cells] or [1])
    for overflow, *box in sorted(cells):
        level = min(1.0, overflow / max(4, worst))
        fill(box, [255, int(220 * (1 - level)), 0])
    write_png(args.output, args.width, height, pixels)
    total = sum(c[0] for c in cells)
    print(f"congestion map: {len(cells)} gcell edges over capacity, overflow {total}, worst {worst}")


if __name__ == "__main__":
    main()

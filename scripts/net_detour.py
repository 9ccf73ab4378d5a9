#!/usr/bin/env python3
"""Detour of the routes: routed length over the pins' half perimeter, by region."""
import argparse
import re
import sys


def routed_lengths(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    lengths = {}
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        total = 0.0
        for path in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
            path = re.sub(r"RECT\s*\([^)]*\)", "", path)
            previous = None
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                if previous is None:
                    x, y = float(point[0]), float(point[1])
                else:
                    x = previous[0] if point[0] == "*" else float(point[0])
                    y = previous[1] if point[1] == "*" else float(point[1])
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        lengths[match.group(1).replace("\\", "")] = total / units
    return lengths


def spef_nets(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net of a SPEF file."""
    names = {}
    nets = {}
    r_scale = 1.0
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2]]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                current = nets[name] = [float(words[2]), 0.0]
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0] in ("*CAP", "*CONN", "*END"):
                section = None
            elif section == "map":
                if len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "res" and len(words) == 4:
                current[1] += float(words[3]) * r_scale
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="table of scripts/net_detour.tcl")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF it was read from")
    parser.add_argument("--estimate", help="SPEF of the placement estimate of the same DEF")
    parser.add_argument("--extracted", help="SPEF of the extraction of the same DEF")
    parser.add_argument("--shortest", type=float, default=20.0, help="nets shorter than this (um) are left out")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_path)
    estimate = spef_nets(args.estimate) if args.estimate else {}
    extracted = spef_nets(args.extracted) if args.extracted else {}
    groups = {}
    missing = 0
    with open(args.pins) as lines:
        header = next(lines).rstrip("\n").split("\t")
        for line in lines:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            hpwl = float(row["hpwl_um"])
            if hpwl < args.shortest:
                continue
            name = row["net"].replace("\\", "")
            routed = lengths.get(name)
            if routed is None:
                missing += 1
                continue
            band, column = row["row"], row["column"]
            kind = "round a macro" if row["crosses_macro"] == "1" else "clear"
            two_or_three = int(row["pins"]) <= 3
            wires = (estimate.get(name), extracted.get(name))
            for key in [("all", ""), ("kind", kind), ("region", f"row {band} column {column}")]:
                entry = groups.setdefault(key, [0, 0.0, 0.0, [], 0.0, 0.0, 0.0, 0.0])
                if two_or_three:
                    entry[0] += 1
                    entry[1] += hpwl
                    entry[2] += routed
                    entry[3].append(routed / hpwl)
                if None not in wires:
                    for index in range(2):
                        entry[4 + index] += wires[0][index]
                        entry[6 + index] += wires[1][index]
    if missing:
        print(f"NET DETOUR FAIL: {missing} nets of the pin table have no route in the DEF")
        sys.exit(1)
    print("length: nets of two or three pins, routed length over half perimeter")
    print("wires: all nets, extraction over the placement estimate, summed capacitance and resistance")
    print(f"{'group':<24} {'nets':>6} {'hpwl_mm':>8} {'routed_mm':>9} {'length':>7} {'median':>7} {'p90':>6}"
          f" {'cap':>6} {'res':>6}")
    for key in sorted(groups):
        count, hpwl, routed, ratios, est_c, est_r, ext_c, ext_r = groups[key]
        ratios.sort()
        name = key[1] or key[0]
        cap = f"{ext_c / est_c:6.3f}" if est_c else "     -"
        res = f"{ext_r / est_r:6.3f}" if est_r else "     -"
        if not ratios:
            print(f"{name:<24} {0:>6} {'-':>8} {'-':>9} {'-':>7} {'-':>7} {'-':>6} {cap} {res}")
            continue
        print(f"{name:<24} {count:>6} {hpwl / 1000:>8.1f} {routed / 1000:>9.1f} {routed / hpwl:>7.3f} "
              f"{ratios[len(ratios) // 2]:>7.3f} {ratios[int(0.9 * (len(ratios) - 1))]:>6.3f} {cap} {res}")


if __name__ == "__main__":
    main()

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]


def via_cuts(*paths):
    """Cut layer of every via that the LEF or the DEF defines."""
    cuts = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
            for layer in re.findall(r"LAYER\s+(\S+)", body):
                if layer in CUTS:
                    cuts[name] = layer
        vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", vias.group(1) if vias else "", re.M | re.S):
            found = [layer for layer in re.findall(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body) + re.findall(r"\+\s*RECT\s+(\S+)", body) if layer in CUTS]
            if found:
                cuts[name] = found[0]
    return cuts


def def_wires(path, cuts):
    """Length in microns on each layer, and vias on each cut, of every routed signal net."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    wires = {}
    for entry in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "+ ROUTED" not in entry or "USE CLOCK" in entry:
            continue
        lengths = defaultdict(float)
        vias = defaultdict(int)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0] not in LAYERS:
                continue
            layer, points, index = words[0], [], 1
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    points.append(words[index + 1:close])
                    index = close + 1
                elif words[index] == "RECT":
                    break
                else:
                    if words[index] in cuts:
                        vias[cuts[words[index]]] += 1
                    index += 1
            x = y = None
            for point in points:
                new_x = x if point[0] == "*" else float(point[0])
                new_y = y if point[1] == "*" else float(point[1])
                if x is not None:
                    lengths[layer] += (abs(new_x - x) + abs(new_y - y)) / units
                x, y = new_x, new_y
        wires[head.group(1)] = (lengths, vias)
    return wires


def spef_nets(path):
    """Total capacitance in pF and summed resistance in kilohm of every net."""
    text = Path(path).read_text()
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)", text.split("*PORTS")[0].split("*NAME_MAP")[-1], re.M))
    c_scale = {"PF": 1.0, "FF": 1e-3}[re.search(r"\*C_UNIT\s+\S+\s+(\S+)", text).group(1)]
    r_scale = {"KOHM": 1.0, "OHM": 1e-3}[re.search(r"\*R_UNIT\s+\S+\s+(\S+)", text).group(1)]
    nets = {}
    for block in text.split("*D_NET")[1:]:
        head = block.split()
        name = names.get(head[0].lstrip("*"), head[0])
        resistance = 0.0
        if "*RES" in block:
            for line in block.split("*RES")[1].split("*END")[0].strip().splitlines():
                resistance += float(line.split()[-1])
        nets[name.replace("\\", "")] = (float(head[1]) * c_scale, resistance * r_scale)
    return nets


def routed_ratio(def_file, lefs, spef, reference):
    """Capacitance a micron of routed wire on each layer in two extractions of one layout."""
    wires = def_wires(def_file, via_cuts(*lefs, def_file))
    first, second = spef_nets(spef), spef_nets(reference)
    names = [name for name in wires if name in first and name in second]
    lengths = numpy.array([[wires[name][0][layer] for layer in LAYERS[:4]] + [sum(wires[name][1].values()), 1.0]
                           for name in names])
    used = lengths[:, :4].sum(axis=1) > 20
    fits = [numpy.linalg.lstsq(lengths[used], numpy.array([table[name][0] for name in names])[used], rcond=None)[0]
            for table in (first, second)]
    print(f"{used.sum()} nets of over 20 um")
    print("layer  pF_per_um  reference_pF_per_um  ratio")
    for index, layer in enumerate(LAYERS[:4]):
        print(f"{layer:6} {fits[0][index]:.4g}   {fits[1][index]:.4g}   {fits[0][index] / fits[1][index]:.3f}")


def main():
    if "--reference" in sys.argv:
        parser = argparse.ArgumentParser()
        parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
        parser.add_argument("--lef", nargs="+", required=True, help="LEFs that define the vias")
        parser.add_argument("--spef", required=True, help="the extraction that the factors should foretell")
        parser.add_argument("--reference", required=True, help="the extraction that the factors were fitted on")
        args = parser.parse_args()
        routed_ratio(args.def_file, args.lef, args.spef, args.reference)
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="its extraction with the kit's rules")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that define the vias")
    parser.add_argument("--unit", nargs=len(LAYERS) - 1, required=True, metavar="SPEF",
                        help="global-route estimates of the same layout with 1 pF and 1 kilohm a micron on one "
                             "of met1 to met4 and nothing elsewhere, in that order")
    args = parser.parse_args()

    # LENGTHS
    # Each estimate with a unit value on one layer gives every net's global-route length there:
    # by capacitance as the estimate prices the load, and by resistance as it prices the wire.
    extracted = spef_nets(args.spef)
    units = [spef_nets(path) for path in args.unit]
    names = [name for name in extracted if all(name in unit for unit in units)]
    by_cap = numpy.array([[unit[name][0] for unit in units] for name in names])
    by_res = numpy.array([[unit[name][1] for unit in units] for name in names])
    routed = def_wires(args.def_file, via_cuts(*args.lef, args.def_file))
    drawn = numpy.zeros(len(units))
    for lengths, _ in routed.values():
        drawn += [lengths[layer] for layer in LAYERS[:len(units)]]

    # CAPACITANCE
    # Least squares of each net's extracted capacitance over its global-route lengths.
    caps = numpy.array([extracted[name][0] for name in names])
    used = by_cap.sum(axis=1) > 20
    fit = numpy.linalg.lstsq(by_cap[used], caps[used], rcond=None)[0]
    error = (by_cap[used] @ fit - caps[used]) / numpy.maximum(caps[used], 1e-6)

    # RESISTANCE
    # The extracted wire runs shorter than its global route, so the rules' resistance a
    # micron is scaled by the ratio of drawn to global-route length on each layer.
    ratio = drawn / by_res.sum(axis=0)

    print(f"{len(names)} nets; capacitance fitted on {used.sum()}, relative error median "
          f"{numpy.median(error):.3f}, spread {numpy.std(error):.3f}")
    print("layer  routed_um  global_route_um  capacitance_pF_per_um  drawn_over_global_route")
    for index, layer in enumerate(LAYERS[:len(units)]):
        print(f"{layer:6} {drawn[index]:10.0f} {by_res[:, index].sum():16.0f}   {fit[index]:.6g}   {ratio[index]:.3f}")


if __name__ == "__main__":
    main()

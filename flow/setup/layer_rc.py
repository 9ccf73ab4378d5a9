import argparse
import re
from pathlib import Path

# Rule files number li1 as layer 1, so met1 is 2.
LAYERS = {"met1": 2, "met2": 3, "met3": 4, "met4": 5, "met5": 6}

# Ohms a cut, from the kit's nominal LEF.
CUTS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}

# Factors on capacitance and resistance against the model below, so that estimates from the
# global routes foretell extraction with the max rules. fit_layer_rc.py found them on a
# routed trial layout of this block (19,796 nets of over 20 um, 2.7 m of wire on met1 to
# met4) against the router's own extraction. Global routes run longer than the drawn wires
# and count their pin stubs, so both factors lie under 1. OpenROAD's extraction, which
# sign-off reads, prices a micron of routed wire 2, 5, 11 and 9% higher on met1 to met4 than
# the router's (least squares over the 16,973 nets of over 20 um of a later routed layout),
# so the capacitance factors carry that too. Met5 carries no signals and keeps the rules'
# values.
FIT = {
    "met1": (0.789 * 1.022, 0.947),
    "met2": (0.935 * 1.046, 0.940),
    "met3": (0.724 * 1.110, 0.908),
    "met4": (0.821 * 1.086, 0.938),
    "met5": (1.0, 1.0),
}

# Clock wires are priced as the mix of layers that a routed tree of this block used: leaf
# nets on met1 and met2, the upper tree on met3 and met4. Its extracted clock nets (126 mm,
# max rules) carried 1.57 times the capacitance of that mix, because a clock wire runs
# between neighbours on both sides, and 1.3 times its resistance, from the vias of the short
# leaf branches. The layer values alone sized the tree on half its extracted load.
CLOCK_SHARE = {"met1": 0.20, "met2": 0.26, "met3": 0.30, "met4": 0.24}
CLOCK_FIT = (1.57, 1.3)


def tables(path):
    found = {}
    key = None
    rows = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal" and len(words) > 3:
            key = tuple(words[1:])
        elif words[0] == "DIST":
            rows = found[key] = []
        elif words[0] == "END":
            rows = None
        elif rows is not None:
            rows.append([float(word) for word in words])
    return found


def at(rows, distance):
    if distance <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return [a + (b - a) * share for a, b in zip(low, high)]
    return rows[-1]


def layer_values(rules, tech_lef, spacing_tracks):
    text = Path(tech_lef).read_text()
    values = {}
    for name, index in LAYERS.items():
        block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}", text, re.M | re.S).group(1)
        pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", block, re.M).group(1))
        width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", block, re.M).group(1))

        # A wire over the layer below and under the layer above, with a neighbour on each
        # side a given number of tracks away. Resistance is the rules' own for the layer.
        below, above = str(index - 1), str(index + 1)
        key = (str(index), "OVER", below, "UNDER", above)
        if key not in rules:
            key = (str(index), "OVER", below)
        row = at(rules[key], spacing_tracks * pitch - width)
        cap_factor, res_factor = FIT[name]
        capacitance = (row[2] + 2 * row[1]) * cap_factor
        resistance = rules[(str(index), "RESOVER", "0")][0][3] * res_factor
        values[name] = (resistance, capacitance)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="rule file pattern with {rc} for min, nom and max")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tracks", type=float, default=1.5, help="neighbour distance in tracks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    for rc in ("min", "nom", "max"):
        values = layer_values(tables(args.rules.format(rc=rc)), args.tech_lef, args.tracks)
        lines = [
            "# Set layer_rc_corner to give these values to one corner alone.",
            "set corner_words [expr {[info exists layer_rc_corner] ? [list -corner $layer_rc_corner] : {}}]",
        ]
        for name, (resistance, capacitance) in values.items():
            lines.append(f"set_layer_rc {{*}}$corner_words -layer {name} "
                         f"-resistance {resistance:.6g} -capacitance {capacitance:.6g}")
        for name, ohms in CUTS.items():
            lines.append(f"set_layer_rc {{*}}$corner_words -via {name} -resistance {ohms / 1000:.6g}")
        lines.append("set_wire_rc {*}$corner_words -signal -layers {met2 met3}")
        clock_resistance = sum(values[name][0] * share for name, share in CLOCK_SHARE.items()) * CLOCK_FIT[1]
        clock_capacitance = sum(values[name][1] * share for name, share in CLOCK_SHARE.items()) * CLOCK_FIT[0]
        lines.append(f"set_wire_rc {{*}}$corner_words -clock "
                     f"-resistance {clock_resistance:.6g} -capacitance {clock_capacitance:.6g}")
        (out.parent / f"{out.stem}_{rc}{out.suffix}").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

import argparse
import fnmatch
import re
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"

# CELLS NO STEP MAY PICK
DONT_USE = [
    "lpflow_*",             # other supplies and isolation
    "probe_p_*",
    "probec_p_*",
    "macro_sparecell",
    "clkbuf_*",             # clock cells stay on the clock tree
    "clkinv_*",
    "clkinvlp_*",
    "clkdlybuf4s*",         # delay cells only for hold repair
    "dlygate4sd*",
    "dlymetal6s*",
    "dl[rx][bt][np]_*",     # latches
    "dlclkp_*",             # the clock gate without a test enable
    "edfxbp_*",             # enable flops, whose scan twins are slow
    "edfxtp_*",
    "dfbb[np]_*",           # flops with both outputs or both controls
    "df[rsx]bp_*",
    "ebufn_*",              # three-state drivers
    "einv[np]_*",
    "*_0",                  # drive 0
]

# SCAN CELLS, SWAPPED IN AFTER THE FLOORPLAN
SCAN_ONLY = ["sdf*", "sedf*"]

# Clock inverters join the buffers: an inverter stage is about half a buffer stage, and a
# tree of buffers alone reached 4.3 ns of insertion against 3.0 ns with both.
CTS_BUFFERS = ["clkbuf_4", "clkbuf_8", "clkbuf_16", "clkinv_4", "clkinv_8", "clkinv_16"]
CTS_ROOT_BUFFER = "clkbuf_16"
HOLD_BUFFERS = ["dlygate4sd1_1", "dlygate4sd2_1", "dlygate4sd3_1", "buf_1", "buf_2"]
TAP_CELL = "tapvpwrvgnd_1"
TIE_CELL = "conb_1"
ANTENNA_DIODE = "diode_2"
FILL_CELLS = ["fill_1", "fill_2", "fill_4", "fill_8"]
DECAP_CELLS = ["decap_3", "decap_4", "decap_6", "decap_8", "decap_12"]
PORT_BUFFER = "buf_4"

# Plain flop to its scan twin. Data and clock pins keep their names.
SCAN_TWINS = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp", "dfrtn": "sdfrtn"}

# LAYERS
SIGNAL_LAYERS = ["met1", "met4"]
CLOCK_LAYERS = ["met3", "met4"]
GRID_LAYERS = ["met4", "met5"]
SITE = "unithd"
TAP_DISTANCE = 14


def liberty_cells(path):
    text = Path(path).read_text()
    return sorted(set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)))


def lef_macros(path):
    return sorted(set(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(), re.M)))


def matching(patterns, cells):
    found = []
    for cell in cells:
        short = cell.removeprefix(PREFIX)
        if any(fnmatch.fnmatchcase(short, pattern) for pattern in patterns):
            found.append(cell)
    return found


# Ports that the router must not reach. The SET_B pin of the set flops has a li1 port whose
# contact the LEF leaves out, and a via that the router drops onto it overlaps that contact
# and forms a bar that breaks ct.1_b. The pin keeps its met1 port.
HIDDEN_PORTS = {"sdfstp": "SET_B", "dfstp": "SET_B"}


def cell_lef_copy(source, target):
    """Copy the cells' LEF without the li1-only ports of HIDDEN_PORTS."""
    text = Path(source).read_text()
    removed = 0

    def strip_macro(match):
        nonlocal removed
        body = match[0]
        base = re.sub(r"_\d+$", "", match[1][len(PREFIX):])
        pin = HIDDEN_PORTS.get(base)
        if not pin:
            return body
        pin_block = re.search(rf"(  PIN {pin}\n.*?  END {pin}\n)", body, re.S)
        ports = re.findall(r"    PORT\n.*?    END\n", pin_block[1], re.S)
        li1_only = [port for port in ports if set(re.findall(r"LAYER (\S+) ;", port)) == {"li1"}]
        if len(li1_only) == len(ports):
            raise SystemExit(f"{match[1]} {pin} has no port beside li1")
        kept = pin_block[1]
        for port in li1_only:
            kept = kept.replace(port, "", 1)
            removed += 1
        return body.replace(pin_block[1], kept)

    text = re.sub(r"^MACRO (\S+)\n.*?^END \1\n", strip_macro, text, flags=re.M | re.S)
    if not removed:
        raise SystemExit(f"no port of {HIDDEN_PORTS} found in {source}")
    Path(target).write_text(text)
    return removed


def tcl_list(names):
    return "{" + " ".join(names) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-lib", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--views", required=True, help="folder of the SRAM copies")
    parser.add_argument("--corners", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libs = [Path(args.cell_lib) / f"{PREFIX}{corner}.lib" for corner in args.corners]
    cells = liberty_cells(libs[0])
    drawn = set(cells) | set(lef_macros(args.cell_lef))
    named = CTS_BUFFERS + [CTS_ROOT_BUFFER] + HOLD_BUFFERS + [TAP_CELL, TIE_CELL, ANTENNA_DIODE, PORT_BUFFER]
    named += FILL_CELLS + DECAP_CELLS + list(SCAN_TWINS) + list(SCAN_TWINS.values())
    missing = [name for name in named if PREFIX + name not in drawn and not any(cell.startswith(PREFIX + name + "_") for cell in drawn)]
    if missing:
        raise SystemExit(f"kit lacks {' '.join(missing)}")
    views = Path(args.views)
    sram_lefs = [views / "lef" / f"{macro}.lef" for macro in args.macros]
    sram_libs = [path for macro in args.macros for path in sorted((views / "lib").glob(f"{macro}_*.lib"))]
    for path in [Path(args.tech_lef), Path(args.cell_lef), *libs, *sram_lefs]:
        if not path.is_file():
            raise SystemExit(f"{path} is missing")
    if len(sram_libs) != len(args.macros):
        raise SystemExit(f"expected one Liberty view for each of {' '.join(args.macros)}")
    tech_layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", Path(args.tech_lef).read_text(), re.M)
    for layer in SIGNAL_LAYERS + CLOCK_LAYERS + GRID_LAYERS:
        if layer not in tech_layers:
            raise SystemExit(f"{layer} is no routing layer of {args.tech_lef}")

    dont_use = matching(DONT_USE, cells)
    scan_only = matching(SCAN_ONLY, cells)
    full = lambda names: [PREFIX + name for name in names]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    cell_lef = views / "lef" / Path(args.cell_lef).name
    cell_lef_copy(args.cell_lef, cell_lef)
    (out.parent / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (out.parent / "synth_dont_use.txt").write_text("\n".join(dont_use + scan_only) + "\n")
    twins = " ".join(f"{PREFIX}{plain} {PREFIX}{scan}" for plain, scan in SCAN_TWINS.items())
    lines = [
        f"set tech_lef {Path(args.tech_lef).resolve()}",
        f"set cell_lef {cell_lef}",
        f"set sram_lefs {tcl_list(map(str, sram_lefs))}",
        f"set lib_slow {libs[0].resolve()}",
        f"set lib_typical {libs[1].resolve()}",
        f"set lib_fast {libs[2].resolve()}",
        f"set sram_libs {tcl_list(map(str, sram_libs))}",
        f"set corner_slow {args.corners[0]}",
        f"set corner_typical {args.corners[1]}",
        f"set corner_fast {args.corners[2]}",
        f"set site {SITE}",
        f"set tap_distance {TAP_DISTANCE}",
        f"set signal_layers {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        f"set clock_layers {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        f"set grid_layers {tcl_list(GRID_LAYERS)}",
        f"set dont_use {tcl_list(dont_use)}",
        f"set synth_dont_use {tcl_list(dont_use + scan_only)}",
        f"set cts_buffers {tcl_list(full(CTS_BUFFERS))}",
        f"set cts_root_buffer {PREFIX}{CTS_ROOT_BUFFER}",
        f"set hold_buffers {tcl_list(full(HOLD_BUFFERS))}",
        f"set tap_cell {PREFIX}{TAP_CELL}",
        f"set tie_high_cell {{{PREFIX}{TIE_CELL} HI}}",
        f"set tie_low_cell {{{PREFIX}{TIE_CELL} LO}}",
        f"set antenna_diode {PREFIX}{ANTENNA_DIODE}",
        f"set port_buffer {PREFIX}{PORT_BUFFER}",
        f"set fill_cells {tcl_list(full(FILL_CELLS))}",
        f"set decap_cells {tcl_list(full(DECAP_CELLS))}",
        f"set scan_twins {{{twins}}}",
    ]
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

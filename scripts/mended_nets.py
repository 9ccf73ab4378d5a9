#!/usr/bin/env python3
"""Nets that the routed repair and the limits stage mend, from the tables of scripts/mended_nets.tcl."""
import argparse
import os
import re
import statistics
import sys

NET_COLUMNS = ["net", "driver", "driver_cell", "fanout", "loads_kind", "hpwl_um", "routed_um", "global_um",
               "guides_overflow", "wires_overflow", "region", "worst_slew_ns", "loads"]
CELL_COLUMNS = ["cell", "master"]
VIOLATOR_COLUMNS = ["pin", "net", "limit_ns", "slew_ns"]
OUT_COLUMNS = ["stage", "net", "driver", "driver_cell", "fanout", "loads_kind", "worst_slew_ns", "limit_ns",
               "pins_over", "routed_um", "global_um", "hpwl_um", "routed_over_hpwl", "routed_over_global",
               "edges_overflow", "guides_overflow", "wires_overflow", "region", "mended", "change", "s8_width"]
SLEW_STEPS = [0.63, 0.75, 1.0, 1.5]
SHORTEST = 20.0
LIBRARY = "sky130_fd_sc_hd__"


def fail(text):
    print(f"MENDED NETS FAIL: {text}")
    sys.exit(1)


def read_table(path, columns, numbers=(), may_be_empty=False):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} has columns {header}, not {columns}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(columns)}")
            row = dict(zip(columns, fields))
            try:
                for key in numbers:
                    row[key] = float(row[key])
            except ValueError:
                fail(f"{path} line {number} can't be read: {line.strip()[:120]}")
            rows.append(row)
    if not rows and not may_be_empty:
        fail(f"{path} holds no rows")
    return rows


class Stage:
    """Netlist of one saved stage: nets by name, by driver pin and by load pin, and cell masters."""

    def __init__(self, table_dir, name):
        numbers = ("fanout", "hpwl_um", "routed_um", "global_um", "guides_overflow", "wires_overflow")
        self.nets = {}
        self.by_driver = {}
        self.by_load = {}
        self.driven = {}
        self.inputs = {}
        for row in read_table(f"{table_dir}/nets_{name}.tsv", NET_COLUMNS, numbers):
            row["loads"] = row["loads"].split(" ") if row["loads"] else []
            row["worst_slew_ns"] = None if row["worst_slew_ns"] == "-" else float(row["worst_slew_ns"])
            self.nets[row["net"]] = row
            if row["driver"] != "-":
                self.by_driver[row["driver"]] = row
                if row["driver_cell"] != "port":
                    self.driven.setdefault(cell_of(row["driver"]), []).append(row)
            for load in row["loads"]:
                self.by_load[load] = row
                self.inputs.setdefault(cell_of(load), []).append(row)
        self.cells = {row["cell"]: row["master"] for row in read_table(f"{table_dir}/cells_{name}.tsv", CELL_COLUMNS)}

    def net_of_pin(self, pin):
        return self.by_driver.get(pin) or self.by_load.get(pin)


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def short(master):
    return master.replace(LIBRARY, "")


def strength(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def is_buffer(master):
    return re.match(rf"{LIBRARY}(buf|clkbuf)_\d+$", master) is not None


def is_register(master):
    return re.match(rf"{LIBRARY}(s?e?df|s?e?dl)", master) is not None


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def mend(before, after, net):
    """How the later stage mended a net of the earlier one: a stronger driver, cells that are new
    in the later stage between the driver and the net's loads, both, or neither."""
    driver = net["driver"]
    changes = []
    resized = False
    if net["driver_cell"] != "port":
        cell = cell_of(driver)
        if cell not in after.cells:
            return "driver removed", ""
        old, new = net["driver_cell"], after.cells[cell]
        if new != old:
            changes.append(f"{short(old)}>{short(new)}")
            resized = strength(new) > strength(old)
    start = after.by_driver.get(driver)
    loads = set(net["loads"])
    inserted = []
    behind = 0
    frontier = [start] if start else []
    seen = set()
    while frontier:
        current = frontier.pop()
        if current["net"] in seen:
            continue
        seen.add(current["net"])
        for load in current["loads"]:
            cell = cell_of(load)
            if load in loads:
                if current is not start:
                    behind += 1
            elif not load.startswith("port:") and cell not in before.cells:
                inserted.append(short(after.cells[cell]))
                frontier.extend(after.driven.get(cell, []))
    buffered = behind > 0
    if buffered:
        counts = {master: inserted.count(master) for master in sorted(set(inserted))}
        changes.append("+" + " +".join(f"{master} x{count}" if count > 1 else master for master, count in counts.items()))
    how = {(True, True): "buffer+resize", (True, False): "buffer", (False, True): "resize", (False, False): "none"}
    return how[(buffered, resized)], "; ".join(changes)


def read_limits_log(path):
    """Pins over their slew or load limit in each round of the limits stage, checked against the
    stage's own count of each round."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    rounds = {}
    pending = []
    section = None
    kept = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line in ("max slew", "max capacitance"):
                section = line
            elif "(VIOLATED)" in line:
                match = re.match(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$", line)
                if not match or section is None:
                    fail(f"{path} line {number} can't be read: {line}")
                pending.append((match.group(1), section, float(match.group(2)), float(match.group(3))))
            elif line.startswith("LIMITS round"):
                match = re.match(r"^LIMITS round (\d+): (\d+) pins over their slew or load limit$", line)
                if match:
                    if int(match.group(2)) != len(pending):
                        fail(f"{path} line {number}: round {match.group(1)} counts {match.group(2)} pins, "
                             f"the report above it lists {len(pending)}")
                    rounds[int(match.group(1))] = pending
                    pending = []
                    section = None
            elif line.startswith("LIMITS kept round"):
                match = re.match(r"^LIMITS kept round (\d+) with (\d+) pins", line)
                if not match:
                    fail(f"{path} line {number} can't be read: {line}")
                kept = int(match.group(1))
    if not rounds or kept is None:
        fail(f"{path} holds no complete limits stage")
    return rounds, kept


def read_overflow_sources(path):
    """Nets that global route lists as users of an overflowing gcell edge."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    nets = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words and words[0] == "srcs:":
                for word in words[1:]:
                    if not word.startswith("net:"):
                        fail(f"{path} line {number} can't be read: {word}")
                    nets.add(word[4:].replace("\\", ""))
    return nets


def eco_net_of(pin, eco, limits):
    """The net of the ECO stage that a pin of a limits round belongs to, walking back through
    cells that the limits stage added."""
    for _ in range(20):
        net = eco.net_of_pin(pin)
        if net:
            return net
        net = limits.net_of_pin(pin)
        if not net or net["driver"] == "-" or net["driver_cell"] == "port":
            return None
        inputs = limits.inputs.get(cell_of(net["driver"]), [])
        if not inputs:
            return None
        pin = inputs[0]["driver"]
    return None


def s8_width_nets(stage):
    """Bits of u_setup.s8_width, with the buffers that repair put on them, the nets of the first
    gates that they drive (the partial products of W * L), and every net of the logic between the
    bits and the next registers."""
    bits = {}
    frontier = [(row, "") for row in stage.nets.values()
                if re.match(r"^u_setup\.s8_width\[\d+\]\$", cell_of(row["driver"]))]
    while frontier:
        row, source = frontier.pop()
        bits[row["net"]] = (row, source)
        for load in row["loads"]:
            cell = cell_of(load)
            if not load.startswith("port:") and is_buffer(stage.cells.get(cell, "")):
                frontier.extend((driven, source or row["net"]) for driven in stage.driven.get(cell, []))

    def gates(row):
        for load in row["loads"]:
            cell = cell_of(load)
            master = stage.cells.get(cell, "")
            if not (load.startswith("port:") or is_register(master) or "sram" in master):
                yield cell, master

    products = {}
    for row, source in bits.values():
        for cell, master in gates(row):
            if not is_buffer(master):
                for driven in stage.driven.get(cell, []):
                    products[driven["net"]] = driven
    cone = {}
    frontier = list(products.values())
    while frontier:
        row = frontier.pop()
        if row["net"] in cone:
            continue
        cone[row["net"]] = row
        for cell, master in gates(row):
            frontier.extend(stage.driven.get(cell, []))
    return bits, products, cone


def ratio(numerator, denominator):
    return numerator / denominator if denominator > 0 else None


def ratio_text(value):
    return "-" if value is None else f"{value:.3f}"


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-", "-", 0
    return f"{statistics.median(values):.3f}", f"{percentile(values, 0.9):.3f}", len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="layout folder with grt_congestion.rpt and limits.log")
    parser.add_argument("--tables", required=True, help="folder of the tables of scripts/mended_nets.tcl")
    parser.add_argument("--out", required=True, help="per-net table to write")
    parser.add_argument("--summary", required=True, help="summary to write, also printed")
    args = parser.parse_args()

    drt = Stage(args.tables, "drt")
    eco = Stage(args.tables, "eco")
    limits = Stage(args.tables, "limits")
    violators = read_table(f"{args.tables}/violators_drt.tsv", VIOLATOR_COLUMNS, ("limit_ns", "slew_ns"),
                           may_be_empty=True)
    rounds, kept = read_limits_log(f"{args.layout}/limits.log")
    sources = read_overflow_sources(f"{args.layout}/grt_congestion.rpt")
    for stage in (drt, eco):
        for row in stage.nets.values():
            row["edges_overflow"] = 1.0 if row["net"] in sources else 0.0
    bits, products, cone = s8_width_nets(drt)

    # ROUTED REPAIR
    over = {}
    for violator in violators:
        if violator["net"] not in drt.nets:
            fail(f"pin {violator['pin']} is on net {violator['net']}, which the drt table lacks")
        entry = over.setdefault(violator["net"], [0, 1e9])
        entry[0] += 1
        entry[1] = min(entry[1], violator["limit_ns"])
    rows = []
    for name, (pins, limit) in over.items():
        net = drt.nets[name]
        how, change = mend(drt, eco, net)
        rows.append(dict(net, stage="eco", limit_ns=limit, pins_over=pins, mended=how, change=change))

    # LIMITS STAGE
    limits_nets = {}
    for number, pins in rounds.items():
        for pin, section, limit, value in pins:
            net = eco_net_of(pin, eco, limits)
            if net is None:
                fail(f"limits.log round {number}: pin {pin} is on no net of eco.odb")
            entry = limits_nets.setdefault(net["net"], {"pins": set(), "limit": 1e9, "slew": 0.0, "rounds": set()})
            entry["pins"].add(pin)
            entry["rounds"].add(number)
            if section == "max slew":
                entry["limit"] = min(entry["limit"], limit)
                entry["slew"] = max(entry["slew"], value)
    for cell, master in limits.cells.items():
        if eco.cells.get(cell, master) != master:
            for net in eco.driven.get(cell, []):
                limits_nets.setdefault(net["net"], {"pins": set(), "limit": 1e9, "slew": 0.0, "rounds": set()})
    for cell in set(limits.cells) - set(eco.cells):
        for net in limits.inputs.get(cell, []):
            source = eco_net_of(net["driver"], eco, limits)
            if source:
                limits_nets.setdefault(source["net"], {"pins": set(), "limit": 1e9, "slew": 0.0, "rounds": set()})
    for name, entry in limits_nets.items():
        net = eco.nets[name]
        how, change = mend(eco, limits, net)
        rounds_text = ",".join(str(number) for number in sorted(entry["rounds"]))
        rows.append(dict(net, stage="limits", worst_slew_ns=entry["slew"] or None,
                         limit_ns=entry["limit"] if entry["limit"] < 1e9 else None, pins_over=len(entry["pins"]),
                         mended=how, change=change + (f"; rounds {rounds_text}" if rounds_text else "")))

    # TABLE
    for row in rows:
        row["routed_over_hpwl"] = ratio(row["routed_um"], row["hpwl_um"])
        row["routed_over_global"] = ratio(row["routed_um"], row["global_um"])
        row["s8_width"] = ("bit" if row["net"] in bits else "product" if row["net"] in products
                           else "cone" if row["net"] in cone else "-")
    rows.sort(key=lambda row: (row["stage"], -(row["worst_slew_ns"] or 0.0), row["net"]))
    with open(args.out, "w") as table:
        table.write("\t".join(OUT_COLUMNS) + "\n")
        for row in rows:
            fields = []
            for key in OUT_COLUMNS:
                value = row[key]
                if key in ("routed_over_hpwl", "routed_over_global"):
                    value = ratio_text(value)
                elif key in ("worst_slew_ns", "limit_ns"):
                    value = "-" if value is None else f"{value:.3f}"
                elif key in ("fanout", "pins_over", "edges_overflow", "guides_overflow", "wires_overflow"):
                    value = str(int(value))
                elif isinstance(value, float):
                    value = f"{value:.2f}"
                fields.append(value)
            table.write("\t".join(fields) + "\n")

    # SUMMARY
    out = []
    mended = [row for row in rows if row["stage"] == "eco"]
    late = [row for row in rows if row["stage"] == "limits"]
    routed = [row for row in drt.nets.values() if row["routed_um"] > 0 and row["loads_kind"] != "none"]
    out.append(f"Nets over their slew limit on the detailed routes (drt, flow mode, ss extraction): {len(mended)} nets, "
               f"{len(violators)} pins, of {len(routed)} routed nets")
    first = rounds[min(rounds)]
    out.append(f"Limits stage: {len(first)} pin(s) over a limit in its first round on the ECO layout, "
               f"{len(late)} nets mended, round {kept} kept")
    out.append("")
    kinds = ["sram", "cells", "port"]
    hows = ["buffer", "resize", "buffer+resize", "none", "driver removed"]
    for label, group in (("routed repair (drt nets, mended by eco)", mended), ("limits stage (eco nets)", late)):
        out.append(f"{label}")
        out.append(f"  {'loads':<8}" + "".join(f"{how:>16}" for how in hows) + f"{'all':>8}")
        for kind in kinds + ["all"]:
            members = [row for row in group if kind == "all" or row["loads_kind"] == kind]
            out.append(f"  {kind:<8}" + "".join(f"{sum(1 for row in members if row['mended'] == how):>16}" for how in hows)
                       + f"{len(members):>8}")
        out.append("")

    slews = [row["worst_slew_ns"] for row in mended]
    if slews:
        limits = " and ".join(f"{limit:.2f}" for limit in sorted({row["limit_ns"] for row in mended}))
        out.append(f"Worst slew of the drt nets over their limit ({limits} ns): median {statistics.median(slews):.3f} ns, "
                   f"90th percentile {percentile(slews, 0.9):.3f} ns")
        out.append("  " + ", ".join(f"over {step:.2f} ns {sum(1 for slew in slews if slew > step)}" for step in SLEW_STEPS))
        out.append("")

    out.append(f"Detour, nets with pins {SHORTEST:.0f} um or more apart (median, 90th percentile, nets)")
    out.append(f"  {'group':<34}{'routed/hpwl':>26}{'routed/global':>26}")
    groups = [("drt nets over the limit", mended), ("limits stage nets", late), ("all routed drt nets", routed)]
    for label, group in groups:
        members = [row for row in group if row["hpwl_um"] >= SHORTEST]
        hpwl = spread(ratio(row["routed_um"], row["hpwl_um"]) for row in members)
        glob = spread(ratio(row["routed_um"], row["global_um"]) for row in members)
        out.append(f"  {label:<34}{hpwl[0]:>10}{hpwl[1]:>10}{hpwl[2]:>6}{glob[0]:>10}{glob[1]:>10}{glob[2]:>6}")
    out.append("")

    out.append(f"Through an overflowing gcell of global route (nets routed {SHORTEST:.0f} um or more)")
    out.append("  edge: listed as a user of an overflowing edge; guides, wires: cross an overflowing gcell")
    out.append(f"  {'group':<34}{'nets':>8}{'edge':>10}{'guides':>10}{'wires':>10}")
    for label, group in groups:
        members = [row for row in group if row["routed_um"] >= SHORTEST]
        if not members:
            out.append(f"  {label:<34}{0:>8}{'-':>10}{'-':>10}{'-':>10}")
            continue
        shares = [sum(row[key] for row in members) / len(members)
                  for key in ("edges_overflow", "guides_overflow", "wires_overflow")]
        out.append(f"  {label:<34}{len(members):>8}" + "".join(f"{share:>10.1%}" for share in shares))
    out.append("")

    by_region = {}
    for row in mended:
        by_region[row["region"]] = by_region.get(row["region"], 0) + 1
    out.append("drt nets over the limit by region")
    for region, count in sorted(by_region.items(), key=lambda item: (-item[1], item[0])):
        out.append(f"  {region:<40}{count:>5}")
    out.append("")

    out.append(f"u_setup.s8_width on the detailed routes: {len(bits)} bit nets (repair's buffers included), "
               f"{len(products)} partial-product nets, {len(cone)} nets from there to the next registers")
    out.append(f"  {'net':<34}{'driver':>10}{'fanout':>7}{'routed':>8}{'hpwl':>8}{'slew':>7}  {'region':<30}over limit")
    for name in sorted(bits, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        row, source = bits[name]
        label = f"{name} (of {source.replace('u_setup.', '')})" if source else name
        flag = next((f"{r['mended']} ({r['change']})" for r in mended if r["net"] == name), "no")
        out.append(f"  {label:<34}{short(row['driver_cell']):>10}{int(row['fanout']):>7}{row['routed_um']:>8.1f}"
                   f"{row['hpwl_um']:>8.1f}{row['worst_slew_ns']:>7.3f}  {row['region']:<30}{flag}")
    for label, group in (("partial products", products), ("to the next registers", cone)):
        if not group:
            continue
        over_group = [row for row in mended if row["net"] in group]
        worst = max(group.values(), key=lambda row: row["worst_slew_ns"])
        out.append(f"  {label}: worst slew {worst['worst_slew_ns']:.3f} ns ({worst['net']}), {len(over_group)} over the limit"
                   + "".join(f"; {row['net']} {row['worst_slew_ns']:.3f} ns, {row['mended']}" for row in over_group))
    late_s8 = [row for row in late if row["s8_width"] != "-"]
    out.append(f"  limits stage nets among them: {len(late_s8)}")

    text = "\n".join(out)
    with open(args.summary, "w") as summary:
        summary.write(text + "\n")
    print(text)
    print(f"per-net table: {args.out}")


if __name__ == "__main__":
    main()

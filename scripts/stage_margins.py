#!/usr/bin/env python3
import argparse
import re
import sys


COLUMNS = ["endpoint", "slack_ns", "startpoint", "launch_ns", "arrival_ns", "pins"]


def read_slack(path):
    table = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SystemExit(f"STAGE MARGINS FAIL: {path} has columns {header}, not {COLUMNS}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"STAGE MARGINS FAIL: {path} line {number} has {len(fields)} fields")
            row = dict(zip(header, fields))
            for key in ("slack_ns", "launch_ns", "arrival_ns"):
                if key in row:
                    row[key] = float(row[key])
            table[row["endpoint"]] = row
    if not table:
        raise SystemExit(f"STAGE MARGINS FAIL: {path} holds no endpoint")
    return table


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


# Loss split: the required time moves with the capture clock, the first pin's arrival with the
# launch clock, and the rest of the arrival with the cells and wires of the data path.
def split(stage, extracted):
    required_change = (stage["arrival_ns"] + stage["slack_ns"]) - (extracted["arrival_ns"] + extracted["slack_ns"])
    launch_change = stage["launch_ns"] - extracted["launch_ns"]
    data_change = (stage["arrival_ns"] - stage["launch_ns"]) - (extracted["arrival_ns"] - extracted["launch_ns"])
    return required_change - launch_change, -data_change


def macro_side(row):
    ends = [row["endpoint"], row.get("startpoint", "")]
    return "sram" if any("u_macro/" in end for end in ends) else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True, help="endpoint slack on sign-off's extraction")
    parser.add_argument("--stage", action="append", required=True, help="NAME=slack table of a stage")
    parser.add_argument("--config", default="flow/trace_renderer/config.tcl")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints of each stage")
    parser.add_argument("--window", type=float, default=1.0,
                        help="for the comparison: endpoints within this much of the worst extracted slack")
    parser.add_argument("--details", type=int, default=20, help="worst losses listed with their split")
    args = parser.parse_args()

    extracted = read_slack(args.extracted)
    settings = dict(re.findall(r"^set (\w+)_setup_margin ([-\d.]+)", open(args.config).read(), re.M))
    worst_extracted = min(row["slack_ns"] for row in extracted.values())
    late_at_extraction = [e for e, row in extracted.items() if row["slack_ns"] <= worst_extracted + args.window]

    failed = False
    summary = []
    for item in args.stage:
        name, path = item.split("=", 1)
        stage = read_slack(path)
        common = [e for e in stage if e in extracted]
        critical = sorted(common, key=lambda e: stage[e]["slack_ns"])[:args.count]
        if len(critical) < args.count:
            print(f"{name}: only {len(critical)} endpoints in common with extraction")
            failed = True
            continue
        losses = {e: stage[e]["slack_ns"] - extracted[e]["slack_ns"] for e in critical}
        p95 = percentile(losses.values(), 0.95)
        biased = [stage[e]["slack_ns"] - extracted[e]["slack_ns"] for e in late_at_extraction if e in stage]
        if name not in settings:
            print(f"{name}: no {name}_setup_margin in {args.config}")
            failed = True
            continue
        margin = float(settings[name])
        verdict = "ok" if margin >= p95 else f"raise to {max(0.0, p95):.2f}"
        failed |= not margin >= p95
        summary.append((name, len(critical), sum(losses.values()) / len(losses), p95, margin, verdict,
                        len(biased), percentile(biased, 0.95) if biased else float("nan")))

        print(f"{name}: {args.details} worst losses of its {args.count} worst endpoints")
        print(f"{'stage_ns':>9} {'extr_ns':>8} {'loss':>6} {'clock':>6} {'data':>6} {'pins':>9}  endpoint (from)")
        split_sum = [0.0, 0.0]
        for endpoint in sorted(critical, key=lambda e: -losses[e])[:args.details]:
            before, after = stage[endpoint], extracted[endpoint]
            clock, data = split(before, after)
            split_sum[0] += clock
            split_sum[1] += data
            pins = f"{before.get('pins', '?')}>{after.get('pins', '?')}"
            print(f"{before['slack_ns']:9.3f} {after['slack_ns']:8.3f} {losses[endpoint]:6.2f} {clock:6.2f} {data:6.2f}"
                  f" {pins:>9}  {endpoint} ({before.get('startpoint', '?')}) {macro_side(before)}")
        print(f"{'':25}{split_sum[0] / args.details:6.2f} {split_sum[1] / args.details:6.2f}  mean split\n")

    print(f"rule: the {args.count} worst setup endpoints of each stage; loss is the stage's slack less the slack "
          f"on sign-off's extraction at ss")
    print(f"{'stage':8} {'endpoints':>9} {'mean_loss':>9} {'p95_loss':>9} {'margin':>7}  verdict"
          f"   (by extracted slack: {len(late_at_extraction)} endpoints within {args.window} ns, p95)")
    for name, count, mean, p95, margin, verdict, biased_count, biased_p95 in summary:
        print(f"{name:8} {count:9d} {mean:9.3f} {p95:9.3f} {margin:7.2f}  {verdict:14} {biased_p95:6.2f} over {biased_count}")
    print("STAGE MARGINS FAIL" if failed else "STAGE MARGINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

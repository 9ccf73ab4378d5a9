#!/usr/bin/env python3
import argparse
import re
import sys


def read_slack(path):
    slack = {}
    with open(path) as table:
        next(table)
        for line in table:
            endpoint, value = line.rstrip("\n").split("\t")
            slack[endpoint] = float(value)
    return slack


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True, help="endpoint slack on extracted parasitics")
    parser.add_argument("--stage", action="append", required=True, help="NAME=slack table of a stage")
    parser.add_argument("--config", default="flow/trace_renderer/config.tcl")
    parser.add_argument("--window", type=float, default=1.0,
                        help="endpoints within this much of the worst extracted slack, in ns")
    args = parser.parse_args()

    extracted = read_slack(args.extracted)
    worst = min(extracted.values())
    critical = [e for e, value in extracted.items() if value <= worst + args.window]
    settings = dict(re.findall(r"^set (\w+)_setup_margin ([-\d.]+)", open(args.config).read(), re.M))

    failed = False
    print(f"{len(critical)} endpoints within {args.window} ns of the worst extracted slack ({worst:.3f} ns)")
    print(f"{'stage':8} {'endpoints':>9} {'mean_loss':>9} {'p95_loss':>9} {'margin':>7}  verdict")
    for item in args.stage:
        name, path = item.split("=", 1)
        stage = read_slack(path)
        losses = [stage[e] - extracted[e] for e in critical if e in stage]
        if not losses:
            print(f"{name:8} no endpoint in common with extraction")
            failed = True
            continue
        p95 = percentile(losses, 0.95)
        margin = float(settings.get(name, "nan"))
        verdict = "ok" if margin >= p95 else f"raise to {max(0.0, p95):.2f}"
        failed |= not margin >= p95
        print(f"{name:8} {len(losses):9d} {sum(losses) / len(losses):9.3f} {p95:9.3f} {margin:7.2f}  {verdict}")
        kinds = {}
        for endpoint in critical:
            if endpoint in stage:
                kind = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else "port"
                kinds.setdefault(kind, []).append(stage[endpoint] - extracted[endpoint])
        for kind, values in sorted(kinds.items(), key=lambda item: -len(item[1])):
            print(f"{'':8} {len(values):9d} {sum(values) / len(values):9.3f} {percentile(values, 0.95):9.3f}"
                  f" {'':7}  at {kind} pins")
    print("STAGE MARGINS FAIL" if failed else "STAGE MARGINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import sys


def read_slack(path):
    slack = {}
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            slack[fields[0]] = float(fields[1])
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="endpoint slack after global route")
    parser.add_argument("--extracted", required=True, help="endpoint slack on extracted parasitics")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--limit", type=float, default=0.6)
    args = parser.parse_args()

    estimate = read_slack(args.estimate)
    extracted = read_slack(args.extracted)
    worst = sorted(estimate, key=estimate.get)[:args.count]
    if len(worst) < args.count:
        print(f"RC CORRELATION FAIL: only {len(worst)} endpoints after global route")
        return 1
    missing = [endpoint for endpoint in worst if endpoint not in extracted]
    differences = sorted(((extracted[e] - estimate[e], e) for e in worst if e in extracted), key=lambda d: abs(d[0]))
    outside = [d for d in differences if abs(d[0]) > args.limit]

    print(f"endpoint slack, global route against extraction, {args.count} worst after global route")
    print(f"{'estimate_ns':>12} {'extracted_ns':>12} {'difference_ns':>14}  endpoint")
    for difference, endpoint in differences[-10:]:
        print(f"{estimate[endpoint]:12.3f} {extracted[endpoint]:12.3f} {difference:14.3f}  {endpoint}")
    mean = sum(d for d, _ in differences) / max(1, len(differences))
    largest = max((abs(d) for d, _ in differences), default=0.0)
    print(f"mean difference {mean:+.3f} ns, largest {largest:.3f} ns, limit {args.limit} ns, "
          f"{len(outside)} outside, {len(missing)} not found after extraction")
    if missing or outside:
        print("RC CORRELATION FAIL")
        return 1
    print("RC CORRELATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

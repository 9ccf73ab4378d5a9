import argparse
import csv
import math
import sys


def read_slacks(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no ports")
    slacks = {}
    for row in rows:
        for check in ("setup", "hold"):
            value = row[check]
            if value in ("", "INF", "-INF"):
                slacks[row["port"], check] = None
            else:
                slacks[row["port"], check] = float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--relative", type=float, default=0.0, help="share of the reference slack")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    reference = read_slacks(args.reference)
    candidate = read_slacks(args.candidate)
    faults = []
    for key in sorted(set(reference) ^ set(candidate)):
        faults.append(f"{key[0]} {key[1]}: only in {'reference' if key in reference else 'candidate'}")

    compared = {"setup": [], "hold": []}
    for key in sorted(set(reference) & set(candidate)):
        port, check = key
        expected, found = reference[key], candidate[key]
        if expected is None and found is None:
            continue
        if expected is None or found is None:
            faults.append(f"{port} {check}: {expected} against {found}")
            continue
        difference = found - expected
        allowed = max(args.tolerance, args.relative * abs(expected))
        compared[check].append((abs(difference), port, expected, found))
        if abs(difference) > allowed or math.isnan(difference):
            faults.append(f"{port} {check}: {found:.3f} ns against {expected:.3f} ns")

    for check, rows in compared.items():
        if not rows:
            faults.append(f"no {check} slack compared")
            continue
        rows.sort(reverse=True)
        print(f"{args.label} {check}: {len(rows)} ports, worst difference {rows[0][0] * 1000:.1f} ps")
        for difference, port, expected, found in rows[: args.worst]:
            print(f"  {port:24} {expected:9.3f} {found:9.3f} {(found - expected) * 1000:+8.1f} ps")
    for fault in faults[:20]:
        print(f"{args.label} FAIL {fault}")
    if faults:
        print(f"{args.label} FAIL: {len(faults)} differences beyond {args.tolerance * 1000:.0f} ps"
              f" or {args.relative * 100:.0f}%")
        sys.exit(1)
    print(f"{args.label} PASS")


if __name__ == "__main__":
    main()

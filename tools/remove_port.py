import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"no module {args.top} in {args.netlist}")
    head_end = text.index(";", start.end())
    head = text[start.end():head_end]
    body = text[head_end:]
    for port in args.port:
        names = re.split(r"\s*,\s*", head.strip().rstrip(")").strip())
        if port not in names:
            raise SystemExit(f"{port} is no port of {args.top}")
        names.remove(port)
        head = "\n    " + ",\n    ".join(names) + ")"
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output declaration of {port}")
    Path(args.out).write_text(text[:start.end()] + head + body)


if __name__ == "__main__":
    main()

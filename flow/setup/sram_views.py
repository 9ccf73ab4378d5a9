import argparse
import re
from pathlib import Path

GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def antenna_lef(text):
    lines = []
    pin = None
    for line in text.splitlines():
        lines.append(line)
        opened = re.match(r"\s*PIN\s+(\S+)", line)
        if opened:
            pin = opened.group(1)
        elif pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}{GATE_AREA}")
            pin = None
        elif pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
    return "\n".join(lines) + "\n", sum(GATE_AREA in line for line in lines)


def input_limits(text):
    # The timer applies a library's default_max_transition to outputs only, so every input bus
    # and pin gets it as its own limit. The address and mask buses carry 0.04 ns instead, at
    # the end of their tables, which no driving cell meets: they take the default too.
    default = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
    if not default:
        raise SystemExit("no default_max_transition")
    limit = f"max_transition : {default.group(1)};"
    out = []
    replaced = 0
    added = 0
    group = None
    for line in text.splitlines():
        opened = re.match(r"\s*(bus|pin)\s*\(\s*([\w\[\]:]+)\s*\)", line)
        if opened:
            group = opened.group(2) if opened.group(1) == "bus" or "[" not in opened.group(2) else None
        if group and re.match(r"(addr|wmask)\d", group) and re.match(r"\s*max_transition\s*:", line):
            out.append(re.sub(r"max_transition\s*:.*", limit, line))
            replaced += 1
            continue
        out.append(line)
        if group and re.match(r"\s*direction\s*:\s*input", line):
            indent = re.match(r"\s*", line).group(0)
            if not re.match(r"(addr|wmask)\d", group):
                out.append(f"{indent}{limit}")
                added += 1
    return "\n".join(out) + "\n", replaced, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    kit, out = Path(args.kit), Path(args.out)
    (out / "lef").mkdir(parents=True, exist_ok=True)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        text, count = antenna_lef((kit / "lef" / f"{macro}.lef").read_text())
        inputs = len(re.findall(r"DIRECTION\s+INPUT", text))
        if count == 0 or count != inputs:
            raise SystemExit(f"{macro}: {count} of {inputs} input pins got a gate area")
        (out / "lef" / f"{macro}.lef").write_text(text)

        for source in sorted((kit / "lib").glob(f"{macro}_*.lib")):
            text, replaced, added = input_limits(source.read_text())
            if replaced == 0 or added == 0:
                raise SystemExit(f"{source.name}: {replaced} address or mask limits replaced, "
                                 f"{added} input limits added")
            (out / "lib" / source.name).write_text(text)


if __name__ == "__main__":
    main()

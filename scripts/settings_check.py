#!/usr/bin/env python3
"""Compare the settings tables of the flow document with the block's configuration."""

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"SETTINGS FAIL {message}")
    sys.exit(1)


# CONFIGURATION
def read_config(path):
    """Scalars and arrays set by 'set NAME VALUE' and 'set NAME(KEY) VALUE', braces joined."""
    text = open(path).read()
    values = {}
    pattern = re.compile(r"^set\s+([A-Za-z_]\w*)(?:\((\w+)\))?\s+", re.M)
    for match in pattern.finditer(text):
        name, key = match.group(1), match.group(2)
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += char == "{"
                depth -= char == "}"
                if depth == 0:
                    break
            value = rest[1:index]
        else:
            value = re.split(r"\s*(?:;#|#|\n)", rest, maxsplit=1)[0]
        if key:
            values.setdefault(name, {})[key] = value.strip()
        else:
            values[name] = value.strip()
    return values


def tokens(text):
    """Numbers as floats and names without the kit's cell prefix."""
    found = []
    for word in re.findall(r"[A-Za-z_][\w.]*|-?\d+(?:\.\d+)?", text):
        if re.fullmatch(r"-?\d+(?:\.\d+)?", word):
            found.append(float(word))
        elif word not in ("ns", "um", "W", "sinks", "to"):
            found.append(re.sub(r"^sky130_fd_sc_hd__", "", word))
    return Counter(found)


# DOCUMENT
def read_tables(path):
    """Rows of every list-table whose header's first column is 'Setting'."""
    rows = []
    lines = open(path).read().splitlines()
    header = None
    for number, line in enumerate(lines):
        if line.startswith(".. list-table::"):
            header = None
            continue
        match = re.match(r"^   \* - (.*)$", line)
        if not match:
            continue
        if header is None:
            header = match.group(1)
            continue
        if header != "Setting":
            continue
        value = re.match(r"^     - (.*)$", lines[number + 1]) if number + 1 < len(lines) else None
        if not value or not re.search(r"``\w+``", match.group(1)):
            fail(f"line {number + 1}: can't read the row '{match.group(1)}'")
        rows.append((number + 1, match.group(1), value.group(1)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    rows = read_tables(args.doc)
    checked = 0
    misses = 0
    for line, names_text, value_text in rows:
        names = re.findall(r"``(\w+)``", names_text)
        wanted = Counter()
        for name in names:
            if name not in config:
                fail(f"line {line}: {name} is not set in {args.config}")
            value = config[name]
            if isinstance(value, dict):
                for key in sorted(value):
                    wanted += tokens(value[key])
            else:
                wanted += tokens(value)
        shown = tokens(value_text)
        checked += 1
        if shown != wanted:
            misses += 1
            print(f"SETTINGS line {line}: {', '.join(names)} reads '{value_text}', configuration "
                  f"'{' '.join(str(config[name]) for name in names)}'")
    if checked == 0:
        fail(f"no settings row of {args.doc} names a setting of {args.config}")
    if misses:
        fail(f"{misses} of {checked} rows differ from the configuration")
    print(f"SETTINGS PASS {checked} rows match the configuration")


if __name__ == "__main__":
    main()

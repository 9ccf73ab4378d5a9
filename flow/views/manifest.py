import argparse
import hashlib
from pathlib import Path

KINDS = [
    (".gds", "layout, kit cells and SRAMs merged"),
    (".lef", "abstract: signal pins on met2 and met3, supply straps on met5, obstructions li1 to met4"),
    (".v", "netlist with scan chains, physical cells left out"),
    (".spef", "parasitics, OpenROAD extraction with the kit's rules"),
    (".lib", "timing model of one corner, functional mode, clock insertion and derates in the port checks"),
    (".sdc", "constraints of one mode at one corner, standalone"),
]


def digest(path):
    hasher = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="database the views were written from")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    lines = [f"# Hand-off views of {Path(args.layout).name} (md5 {digest(args.layout)})", "# md5 bytes file: content"]
    for name in args.files:
        path = Path(name)
        kind = next((text for suffix, text in KINDS if path.suffix == suffix), None)
        if kind is None:
            raise SystemExit(f"{path}: no kind of view has the suffix {path.suffix}")
        if not path.is_file() or path.stat().st_size == 0:
            raise SystemExit(f"{path} is missing or empty")
        lines.append(f"{digest(path)} {path.stat().st_size:>10} {path.name}: {kind}")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

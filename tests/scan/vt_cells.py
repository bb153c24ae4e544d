#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VARIANTS = ("L", "SL")


def modules(text):
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
        name, port_list, body = match.groups()
        ports = [p.strip() for p in port_list.split(",") if p.strip()]
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = kind
        missing = [p for p in ports if p not in directions]
        if missing:
            raise ValueError(f"{name}: no direction for {' '.join(missing)}")
        yield name, ports, directions


def empty_modules(text):
    # physical-only cells, such as fillers and taps, are modules without ports
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*;", text, re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("models", nargs="+", type=Path)
    args = parser.parse_args()

    # the kit models only the regular vt, and the other vts share its function
    lines = []
    count = 0
    try:
        for path in args.models:
            for name in empty_modules(path.read_text()):
                for vt in VARIANTS:
                    lines.append(f"module {name}_ASAP7_75t_{vt};\nendmodule\n")
                count += 1
            for name, ports, directions in modules(path.read_text()):
                declarations = "".join(f"  {directions[p]} {p};\n" for p in ports)
                connections = ", ".join(f".{p}({p})" for p in ports)
                for vt in VARIANTS:
                    lines.append(f"module {name}_ASAP7_75t_{vt} ({', '.join(ports)});\n{declarations}"
                                 f"  {name}_ASAP7_75t_R u_cell ({connections});\nendmodule\n")
                count += 1
    except (OSError, ValueError) as error:
        print(f"vt_cells: {error}", file=sys.stderr)
        return 1
    if count == 0:
        print("vt_cells: no cell models found", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    print(f"vt_cells: {count} cells, {len(lines)} variants")
    return 0


if __name__ == "__main__":
    sys.exit(main())

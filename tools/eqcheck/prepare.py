#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path


def remove_output(text, top, port):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"prepare: no module {top} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"prepare: {top} has no port {port}")
    ports.remove(port)
    head = f"module {top} ({', '.join(ports)});"

    body = text[header.end():]
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
    if count != 1:
        sys.exit(f"prepare: no output declaration of {port} in {top}")
    return text[:header.start()] + head + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--workdir", required=True, type=Path)
    parser.add_argument("--golden", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--candidate", required=True, type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--libs", required=True, type=Path)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--job", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    for port in args.remove_port:
        text = remove_output(text, args.top, port)
    args.candidate.parent.mkdir(parents=True, exist_ok=True)
    args.candidate.write_text(text)

    # the checker refuses paths through a symbolic link and inputs in its own folder
    workdir = Path(os.path.realpath(args.workdir))

    def inside(path):
        real = Path(os.path.realpath(path))
        if not real.is_relative_to(workdir):
            sys.exit(f"prepare: {path} is outside {workdir}")
        return str(real.relative_to(workdir))

    def relative(path):
        if not Path(path).exists():
            sys.exit(f"prepare: {path} is missing")
        name = inside(path)
        depth = 1 if Path(path).is_dir() else 2
        if len(Path(name).parts) < depth:
            sys.exit(f"prepare: {path} must lie in a folder below {workdir}")
        return name

    libraries = [os.path.realpath(line) for line in args.libs.read_text().split()]
    boxes = args.golden.with_name(args.golden.name + ".boxes")
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))

    lines = [
        "input_paths:",
        f"  - {quoted([relative(args.golden), relative(boxes)])}",
        f"  - {quoted([relative(args.candidate), relative(boxes)])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {quoted([relative(args.hints)])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{inside(args.job.parent)}/report.json'",
        f"log_file: '{inside(args.job.parent)}/eqcheck.log'",
    ]
    args.job.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(f"\0{name}\0".encode())
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--key", required=True, type=Path)
    parser.add_argument("--out", action="append", default=[])
    parser.add_argument("--in", dest="inputs", action="append", default=[])
    parser.add_argument("--log", type=Path)
    parser.add_argument("command")
    args = parser.parse_args()

    key = digest(args.command, args.inputs)
    outputs_present = all(Path(name).is_file() for name in args.out)
    if outputs_present and args.key.is_file() and args.key.read_text().strip() == key:
        print(f"{args.name}: inputs unchanged, kept")
        return

    args.key.parent.mkdir(parents=True, exist_ok=True)
    args.key.unlink(missing_ok=True)
    print(f"{args.name}: running", flush=True)
    if args.log:
        args.log.parent.mkdir(parents=True, exist_ok=True)
        command = f"set -o pipefail; ( {args.command} ) 2>&1 | tee {args.log} > /dev/null"
    else:
        command = args.command
    result = subprocess.run(["bash", "-c", command])
    if result.returncode:
        tail = f", see {args.log}" if args.log else ""
        sys.exit(f"{args.name}: failed with exit code {result.returncode}{tail}")
    missing = [name for name in args.out if not Path(name).is_file()]
    if missing:
        sys.exit(f"{args.name}: finished without writing {' '.join(missing)}")
    args.key.write_text(key + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="commit of the checkout, with -modified if it differs")
    parser.add_argument("--root", required=True, type=Path, help="folder that the file names count from")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    entries = {}
    for path in args.files:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: {path} is missing or empty", file=sys.stderr)
            return 1
        name = path.resolve().relative_to(args.root.resolve()).as_posix()
        entries[name] = {"bytes": path.stat().st_size, "sha256": sha256(path)}
    manifest = {"commit": args.commit, "files": dict(sorted(entries.items()))}
    args.out.write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"manifest: {len(entries)} files at {args.commit} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

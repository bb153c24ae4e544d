#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SLVT_MAX_SHARE = 0.28
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    entries = [e.strip() for e in section.group(2).split(";") if e.strip()]
    if len(entries) != int(section.group(1)):
        raise ValueError(f"{path}: {len(entries)} components read, {section.group(1)} declared")
    counts = {"L": 0, "R": 0, "SL": 0}
    others = {}
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: unreadable component '{entry[:60]}'")
        master = words[2]
        match = KIT_CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
        elif not match:
            others[master] = others.get(master, 0) + 1
    return counts, others


def share_line(name, counts):
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    return share, (f"{name}: SLVT {counts['SL']} of {total} cells ({100 * share:.1f}%), "
                   f"LVT {counts['L']}, RVT {counts['R']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--block-def", type=Path, help="the partition's DEF, for the figure across both levels")
    parser.add_argument("--max-share", type=float, default=SLVT_MAX_SHARE)
    args = parser.parse_args()

    try:
        counts, others = count_cells(args.def_file)
        block = count_cells(args.block_def) if args.block_def else None
    except (OSError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    failures = 0
    results = [("own cells", counts)]
    if block:
        copies = sum(n for master, n in others.items() if master == "tracker_part")
        if copies == 0:
            print(f"FAIL  inputs: {args.def_file} holds no tracker_part")
            return 1
        results.append(("partition", block[0]))
        results.append((f"both levels, {copies} partitions",
                        {vt: counts[vt] + copies * block[0][vt] for vt in counts}))
    for name, level_counts in results:
        share, line = share_line(name, level_counts)
        passed = sum(level_counts.values()) > 0 and share <= args.max_share
        failures += not passed
        print(f"{'pass' if passed else 'FAIL':4}  {line}, at most {100 * args.max_share:.0f}%")
    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

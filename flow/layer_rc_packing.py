#!/usr/bin/env python3
"""How closely a level's layer groups are packed, and what that does to their capacitance.

For each layer named it takes the layer group of the layer RC check (the signal nets that run mostly on that
layer) and prints the nets, their routed length, OpenRCX's capacitance per
micron of that length, and the share of their wire in the layer's preferred
direction (horizontal on M2, M4 and M6, vertical on M3, M5 and M7 on this kit)
that has another wire on a next track. The nets are then split by that share
(below and from 25%), so that the capacitance per micron of loosely and
closely packed nets can be compared between layouts.

Reads routed.def and extracted.spef of make layer-rc-extract, for the
partition or the top.
"""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

import re

import numpy as np

import layer_rc
import layer_rc_regions

SPLIT = 0.25
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}


def read_segments(path):
    """Track pitch and straight wire segments of every net, per layer, in the layer's preferred direction.

    A segment is (track coordinate, low end, high end, net): y and x span for a
    horizontal layer, x and y span for a vertical one."""
    text = Path(path).read_text()
    tracks = defaultdict(list)
    for axis, start, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        # wires of a horizontal layer run on its Y tracks, of a vertical one on its X tracks
        if (axis == "X") == (layer in VERTICAL):
            tracks[layer].append((int(start), int(step)))
    pitch = {}
    for layer, entries in tracks.items():
        step = entries[0][1]
        offsets = sorted({start % step for start, _ in entries})
        gaps = [b - a for a, b in zip(offsets, offsets[1:])] + [step - offsets[-1] + offsets[0]]
        pitch[layer] = max(gaps) if len(offsets) > 1 else step
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        sys.exit(f"layer_rc_packing: {path} has no NETS section")
    segments = defaultdict(list)
    current = layer = last = None
    for line in section.group(1).splitlines():
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "-":
            current = tokens[1].replace("\\", "")
            tokens = tokens[2:]
            layer = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                fields = tokens[index + 1:close]
                index = close + 1
                if layer is None or len(fields) < 2:
                    continue
                x = last[0] if fields[0] == "*" else int(fields[0])
                y = last[1] if fields[1] == "*" else int(fields[1])
                if last is not None:
                    if layer in VERTICAL and x == last[0] and y != last[1]:
                        segments[layer].append((x, min(y, last[1]), max(y, last[1]), current))
                    elif layer not in VERTICAL and y == last[1] and x != last[0]:
                        segments[layer].append((y, min(x, last[0]), max(x, last[0]), current))
                last = (x, y)
                continue
            index += 1
    return pitch, segments


def net_shares(segments, pitch, names):
    """Per net: its length on the layer, and the length with a wire on a next track."""
    by_y = defaultdict(list)
    for y, x0, x1, _ in segments:
        by_y[y].append((x0, x1))
    ys = sorted(by_y)
    totals = defaultdict(float)
    shared = defaultdict(float)
    for y, x0, x1, net in segments:
        if net not in names:
            continue
        totals[net] += x1 - x0
        covered = []
        for other in ys[layer_rc_regions.bisect.bisect_left(ys, y - pitch):
                        layer_rc_regions.bisect.bisect_right(ys, y + pitch)]:
            if other == y:
                continue
            for a, b in by_y[other]:
                if b > x0 and a < x1:
                    covered.append((max(a, x0), min(b, x1)))
        covered.sort()
        end = x0
        for a, b in covered:
            if b <= end:
                continue
            shared[net] += b - max(a, end)
            end = b
    return totals, shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with routed.def and extracted.spef of one level")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6", help="layers whose groups are shown")
    args = parser.parse_args()
    directory = Path(args.dir)
    pitch, segments = read_segments(directory / "routed.def")
    rows = layer_rc.load_level(directory)
    data = layer_rc.design_matrix(rows, layer_rc_regions.LAYERS, layer_rc_regions.CUTS)
    names = [net["name"] for net, _ in rows]
    print(f"{'group':<7}{'nets':>7}{'length um':>11}{'C fF/um':>9}{'next track':>12}"
          f"{'nets <25%':>11}{'C fF/um':>9}{'nets >=25%':>12}{'C fF/um':>9}")
    for layer in args.layers.split(","):
        if layer not in pitch:
            sys.exit(f"layer_rc_packing: no tracks in the preferred direction of {layer}")
        group = layer_rc_regions.LAYERS.index(layer)
        chosen = np.flatnonzero(data["group"] == group)
        if not len(chosen):
            sys.exit(f"layer_rc_packing: no net runs mostly on {layer}")
        picked = {names[i] for i in chosen}
        totals, shared = net_shares(segments[layer], pitch[layer], picked)
        if not totals:
            sys.exit(f"layer_rc_packing: the {layer} group has no wire on {layer} in its preferred direction")
        length = data["lengths"][chosen].sum(axis=1)
        capacitance = data["c"][chosen]
        share = np.array([shared[names[i]] / totals[names[i]] if totals[names[i]] else 0.0 for i in chosen])
        loose = share < SPLIT
        line = (f"{layer:<7}{len(chosen):>7}{length.sum():>11.0f}{capacitance.sum() / length.sum():>9.4f}"
                f"{sum(shared.values()) / sum(totals.values()):>12.1%}")
        for part, width in ((loose, 11), (~loose, 12)):
            if part.any():
                line += f"{int(part.sum()):>{width}}{capacitance[part].sum() / length[part].sum():>9.4f}"
            else:
                line += f"{0:>{width}}{'-':>9}"
        print(line)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Where the top's extracted capacitance per micron comes from.

For each layer group of the layer RC check (the nets that run mostly on one
layer) the signal nets are split by where they lie: the horizontal channel
under the partitions, the hub left of them, and the rest (between and over
the partitions). For each group and region it prints the nets, their routed
length and OpenRCX's capacitance per micron of that length. For the channel
nets of 20 um span or more it also prints, per horizontal layer, the share of
their length that has another wire on the next track, which decides their
coupling capacitance.

Reads routed.def and extracted.spef of make layer-rc-extract.
"""
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

import layer_rc

LAYERS = [f"M{i}" for i in range(1, 8)]
CUTS = [f"V{i}" for i in range(1, 7)]
EDGE_UM = 1.0
SPAN_UM = 20.0


def read_geometry(path, block_master):
    """Block origins, track pitches and the straight wire segments of every net."""
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    blocks = [(int(x), int(y)) for x, y in re.findall(
        rf"^\s*-\s+\S+\s+{re.escape(block_master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        text, re.M)]
    if not blocks:
        sys.exit(f"layer_rc_regions: no instance of {block_master} in {path}")
    # horizontal tracks: TRACKS Y start DO n STEP s LAYER L
    starts = defaultdict(list)
    for start, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        starts[layer].append((int(start), int(step)))
    pitch = {}
    for layer, entries in starts.items():
        step = entries[0][1]
        offsets = sorted({start % step for start, _ in entries})
        gaps = [b - a for a, b in zip(offsets, offsets[1:])] + [step - offsets[-1] + offsets[0]]
        pitch[layer] = max(gaps) if len(offsets) > 1 else step
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        sys.exit(f"layer_rc_regions: {path} has no NETS section")
    segments = defaultdict(list)
    boxes = {}
    current = None
    layer = None
    last = None
    for line in section.group(1).splitlines():
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "-":
            current = tokens[1].replace("\\", "")
            boxes[current] = [None, None, None, None]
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
                box = boxes[current]
                box[0] = x if box[0] is None else min(box[0], x)
                box[1] = y if box[1] is None else min(box[1], y)
                box[2] = x if box[2] is None else max(box[2], x)
                box[3] = y if box[3] is None else max(box[3], y)
                if last is not None and y == last[1] and x != last[0]:
                    segments[layer].append((y, min(x, last[0]), max(x, last[0]), current))
                last = (x, y)
                continue
            index += 1
    return scale, blocks, pitch, segments, boxes


def next_track_share(segments, pitch, chosen):
    """Share of the chosen nets' horizontal length with a wire on a next track."""
    by_y = defaultdict(list)
    for y, x0, x1, _ in segments:
        by_y[y].append((x0, x1))
    window = pitch
    ys = sorted(by_y)
    total = shared = 0
    for y, x0, x1, net in segments:
        if net not in chosen:
            continue
        total += x1 - x0
        covered = []
        low = bisect.bisect_left(ys, y - window)
        high = bisect.bisect_right(ys, y + window)
        for other in ys[low:high]:
            if other == y:
                continue
            for a, b in by_y[other]:
                if b > x0 and a < x1:
                    covered.append((max(a, x0), min(b, x1)))
        # union of the covered spans, on either side
        covered.sort()
        end = x0
        for a, b in covered:
            if b <= end:
                continue
            shared += b - max(a, end)
            end = b
    return total, shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with routed.def and extracted.spef of the top")
    parser.add_argument("--block", required=True, help="master name of the partition")
    args = parser.parse_args()
    directory = Path(args.dir)
    scale, blocks, pitch, segments, boxes = read_geometry(directory / "routed.def", args.block)
    channel_top = min(y for _, y in blocks) / scale
    hub_right = min(x for x, _ in blocks) / scale
    rows = layer_rc.load_level(directory)
    data = layer_rc.design_matrix(rows, LAYERS, CUTS)

    def region(name):
        box = boxes.get(name)
        if box is None or box[0] is None:
            sys.exit(f"layer_rc_regions: net {name} has no routed points")
        if box[3] / scale <= channel_top + EDGE_UM:
            return "channel"
        if box[2] / scale <= hub_right:
            return "hub"
        return "rest"

    print(f"channel below {channel_top:.2f} um, hub left of {hub_right:.2f} um")
    print(f"{'layer group':<12}{'region':<9}{'nets':>7}{'length um':>11}{'C fF/um':>9}{'share':>7}")
    regions = [region(net["name"]) for net, _ in rows]
    for group, layer in enumerate(LAYERS):
        chosen = data["group"] == group
        if not chosen.any():
            continue
        group_length = data["lengths"][chosen].sum()
        for name in ("channel", "hub", "rest"):
            picked = [i for i in range(len(rows)) if chosen[i] and regions[i] == name]
            if not picked:
                continue
            length = data["lengths"][picked].sum()
            capacitance = data["c"][picked].sum()
            print(f"{layer:<12}{name:<9}{len(picked):>7}{length:>11.0f}{capacitance / length:>9.4f}"
                  f"{length / group_length:>7.0%}")
    long_channel = set()
    for index, (net, _) in enumerate(rows):
        box = boxes[net["name"]]
        if regions[index] == "channel" and (box[2] - box[0]) / scale >= SPAN_UM:
            long_channel.add(net["name"])
    print(f"channel nets of {SPAN_UM:.0f} um span or more: {len(long_channel)}")
    for layer in ("M2", "M4", "M6"):
        if layer not in pitch:
            sys.exit(f"layer_rc_regions: no horizontal tracks on {layer}")
        total, shared = next_track_share(segments[layer], pitch[layer], long_channel)
        if total == 0:
            print(f"{layer}: no horizontal wire of the long channel nets")
            continue
        print(f"{layer}: {total / scale:.0f} um of horizontal wire, next track taken along {shared / total:.1%}")


if __name__ == "__main__":
    main()

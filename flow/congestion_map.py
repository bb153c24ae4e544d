#!/usr/bin/env python3
import argparse
import json
import math
import re
import subprocess
from collections import defaultdict
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROW_PIXELS = 4
BAND_GAP = 6
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"


def preferred_directions(tech_lef):
    directions = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            directions[layer] = words[1]
    return directions


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    tracks = defaultdict(list)
    for axis, step, layer in re.findall(r"TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text):
        tracks[(layer, axis)].append(int(step))
    return units, die, tracks


def read_guides(path, y_top):
    demand = defaultdict(int)
    gcell = None
    net_cells = set()
    for line in open(path):
        words = line.split()
        if len(words) == 5:
            x0, y0, x1, y1 = map(int, words[:4])
            gcell = min(gcell or x1 - x0, x1 - x0, y1 - y0)
            if y0 < y_top:
                net_cells.add((words[4], x0, y0, x1, y1))
        elif words == [")"]:
            covered = set()
            for layer, x0, y0, x1, y1 in net_cells:
                covered.add((layer, x0, y0, x1, y1))
            yield covered, gcell
            net_cells = set()


def colour(ratio):
    # dark blue through green and yellow to red at full use
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 170, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    ratio = max(0.0, min(ratio, 1.0))
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--outline", required=True, type=Path)
    parser.add_argument("--png", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    args = parser.parse_args()

    outline = json.loads(args.outline.read_text())
    units, die, tracks = read_def(args.def_file)
    directions = preferred_directions(args.tech_lef)
    y_top = round(outline["block_y_um"] * units)

    counts = defaultdict(int)
    gcell = None
    for covered, size in read_guides(args.guide, y_top):
        gcell = size
        cells = set()
        for layer, x0, y0, x1, y1 in covered:
            if layer not in LAYERS:
                continue
            for ix in range(x0 // size, math.ceil(x1 / size)):
                for iy in range(y0 // size, min(math.ceil(y1 / size), y_top // size)):
                    cells.add((layer, ix, iy))
        for cell in cells:
            counts[cell] += 1
    if gcell is None:
        raise SystemExit("congestion_map: no guides read")

    columns = math.ceil((die[2] - die[0]) / gcell)
    rows = y_top // gcell
    capacity = {}
    for layer in LAYERS:
        axis = "Y" if directions[layer] == "HORIZONTAL" else "X"
        steps = tracks.get((layer, axis))
        if not steps:
            raise SystemExit(f"congestion_map: no {axis} tracks for {layer}")
        capacity[layer] = sum(gcell / step for step in steps)

    # one band a layer, M2 at the top, lower edge of the die at the bottom of each band
    width = columns
    height = len(LAYERS) * (rows * ROW_PIXELS + BAND_GAP)
    pixels = bytearray(width * height * 3)
    summary = {}
    for band, layer in enumerate(LAYERS):
        ratios = []
        for iy in range(rows):
            for ix in range(columns):
                ratio = counts.get((layer, ix, iy), 0) / capacity[layer]
                ratios.append(ratio)
                rgb = colour(ratio)
                for dy in range(ROW_PIXELS):
                    y = band * (rows * ROW_PIXELS + BAND_GAP) + (rows - 1 - iy) * ROW_PIXELS + dy
                    offset = (y * width + ix) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
        summary[layer] = {
            "tracks_per_gcell": round(capacity[layer], 2),
            "max_use": round(max(ratios), 3),
            "mean_use": round(sum(ratios) / len(ratios), 3),
            "gcells_over_80_percent": sum(r > 0.8 for r in ratios),
            "gcells_over_100_percent": sum(r > 1.0 for r in ratios),
        }
    summary["gcell_um"] = gcell / units
    summary["channel_gcells"] = [columns, rows]
    args.summary.write_text(json.dumps(summary, indent=1) + "\n")

    ppm = args.png.with_suffix(".ppm")
    ppm.write_bytes(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
    labels = []
    for band, layer in enumerate(LAYERS):
        y = band * (rows * ROW_PIXELS + BAND_GAP) + rows * ROW_PIXELS // 2 + 5
        labels += ["-annotate", f"+4+{y}", layer]
    subprocess.run(["convert", str(ppm), "-font", FONT, "-fill", "white", "-pointsize", "14", *labels, str(args.png)],
                   check=True)
    ppm.unlink()
    print(json.dumps(summary))


if __name__ == "__main__":
    main()

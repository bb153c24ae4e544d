#!/usr/bin/env python3
import argparse
import json
import math
import re
from pathlib import Path

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def liberty_areas(lib_folder):
    areas = {}
    cell = None
    for lib in sorted(Path(lib_folder).glob("*SEQ*.lib")):
        for line in open(lib):
            match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell:
                areas.setdefault(cell, float(match.group(1)))
                cell = None
    return areas


def cell_usage(report):
    usage = {}
    for line in open(report):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            count, area, master = int(match.group(1)), float(match.group(2)), match.group(3)
            usage[master] = (count, area)
    return usage


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings", type=Path)
    parser.add_argument("cells", type=Path, help="cell usage report of synthesis")
    parser.add_argument("libs", type=Path, help="folder of slow-corner Liberty")
    parser.add_argument("out", type=Path, help="folder for outline.tcl and outline.json")
    args = parser.parse_args()

    settings = json.loads(args.settings.read_text())
    sram = settings["sram"]
    usage = cell_usage(args.cells)
    areas = liberty_areas(args.libs)

    macro_count, _ = usage.pop(sram["master"], (0, 0.0))
    if macro_count != sram["count"]:
        raise SystemExit(f"outline: expected {sram['count']} {sram['master']}, synthesis has {macro_count}")
    macro_area = macro_count * sram["size_um"][0] * sram["size_um"][1]

    cells = sum(count for count, _ in usage.values())
    cell_area = sum(area for _, area in usage.values())

    flops = 0
    scan_area = 0.0
    for master, (count, _) in usage.items():
        base, _, vt = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            flops += count
            twin = f"{SCAN_TWIN[base]}_ASAP7_75t_R"
            scan_area += count * (areas[twin] - areas[f"{base}_ASAP7_75t_R"])

    placed_area = (cell_area + scan_area) * (1 + settings["repair_allowance"])
    core_area = (placed_area + macro_area) / settings["utilization"]
    aspect = settings["aspect_height_over_width"]
    width = round_up(math.sqrt(core_area / aspect), settings["width_step_um"])
    height = round_up(width * aspect, settings["height_step_um"])

    # the outline frozen with the die area goal holds for later netlists
    if "frozen_core_um" in settings:
        width, height = settings["frozen_core_um"]
    margin = settings["core_margin_um"]

    outline = {
        "cells": cells,
        "flops": flops,
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "placed_area_um2": round(placed_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "core_margin_um": margin,
        "die_width_um": round(width + 2 * margin, 3),
        "die_height_um": round(height + 2 * margin, 3),
        "start_utilization": round((placed_area + macro_area) / (width * height), 4),
    }
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "outline.json").write_text(json.dumps(outline, indent=1) + "\n")

    lines = [f"set outline_{key} {value}\n" for key, value in outline.items()]
    lines += [
        f"set sram_master {sram['master']}\n",
        f"set sram_pin_channel {sram['pin_channel_um']}\n",
        f"set sram_pair_gap {sram['pair_gap_um']}\n",
        f"set sram_row_center {sram['row_center_fraction']}\n",
        f"set sram_halo {sram['halo_um']}\n",
        f"set tap_distance {settings['tap_distance_um']}\n",
        f"set scan_chains {settings['scan_chains']}\n",
    ]
    (args.out / "outline.tcl").write_text("".join(lines))
    print(json.dumps(outline))


if __name__ == "__main__":
    main()

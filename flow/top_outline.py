#!/usr/bin/env python3
import argparse
import json
import math
from pathlib import Path

from outline import SCAN_TWIN, cell_usage, liberty_areas


def lef_size(path, macro):
    current = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            current = words[1]
        elif words[:1] == ["SIZE"] and current == macro:
            return float(words[1]), float(words[3])
    raise SystemExit(f"top_outline: no SIZE of {macro} in {path}")


def cell_width(lef_list, master):
    for path in lef_list.read_text().split():
        try:
            return lef_size(path, master)[0]
        except SystemExit:
            continue
    raise SystemExit(f"top_outline: no LEF in {lef_list} has {master}")


def pin_pitch(path, prefix):
    centres = []
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["RECT"] and name and name.startswith(prefix):
            centres.append((float(words[1]) + float(words[3])) / 2)
            name = None
    centres.sort()
    if len(centres) < 2:
        raise SystemExit(f"top_outline: fewer than two {prefix} pins in {path}")
    return round(min(b - a for a, b in zip(centres, centres[1:])), 4)


def down_to(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def up_to(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings", type=Path)
    parser.add_argument("cells", type=Path, help="cell usage report of synthesis")
    parser.add_argument("libs", type=Path, help="folder of slow-corner Liberty")
    parser.add_argument("block_lef", type=Path)
    parser.add_argument("out", type=Path, help="folder for outline.tcl and outline.json")
    parser.add_argument("--lefs", type=Path, required=True, help="file listing the cell LEFs")
    args = parser.parse_args()

    settings = json.loads(args.settings.read_text())
    block = settings["block"]
    usage = cell_usage(args.cells)
    areas = liberty_areas(args.libs)

    count, _ = usage.pop(block["master"], (0, 0.0))
    if count != len(block["instances"]):
        raise SystemExit(f"top_outline: expected {len(block['instances'])} {block['master']}, synthesis has {count}")
    block_width, block_height = lef_size(args.block_lef, block["master"])

    cells = sum(count for count, _ in usage.values())
    cell_area = sum(area for _, area in usage.values())
    flops = 0
    scan_area = 0.0
    for master, (count, _) in usage.items():
        base, _, _ = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            flops += count
            scan_area += count * (areas[f"{SCAN_TWIN[base]}_ASAP7_75t_R"] - areas[f"{base}_ASAP7_75t_R"])
    placed_area = (cell_area + scan_area) * (1 + settings["repair_allowance"])

    # blocks sit on a grid common to the rows and the M4 and M5 tracks, so
    # their pins line up with the top's tracks
    grid_x, grid_y = settings["block_grid_um"]
    margin = settings["core_margin_um"]
    # the channel under the blocks may not exceed its width, so the blocks
    # round down onto their grid
    block_y = down_to(margin + settings["horizontal_channel_um"], grid_y)
    strip_height = block_y + block_height - margin

    # port band
    # the input buffers stand under their pins in lane order, alternating over
    # as many rows as keep each row at most the given fill
    band = settings["port_band"]
    row_height = settings["site_um"][1]
    buffer_width = cell_width(args.lefs, band["buffer"])
    pitch_in = pin_pitch(args.block_lef, band["pins"])
    band_rows = math.ceil(buffer_width / (pitch_in * band["fill"]) - 1e-9)
    band_height = round(band_rows * row_height, 4)
    core_top = round(block_y + block_height + block["halo_um"] + band_height, 4)
    core_height = core_top - margin

    # the band belongs to the port buffers, so the hub is sized on the
    # partitions' height alone
    hub_raw = placed_area / settings["utilization"] / strip_height
    first_x = up_to(margin + hub_raw, grid_x)
    channel = up_to(settings["vertical_channel_um"], grid_x)
    pitch = block_width + channel
    block_x = [round(first_x + index * pitch, 4) for index in range(len(block["instances"]))]
    # the strip ends with a channel too, where the wrap pins of the last block
    # turn down into the horizontal channel
    core_right = block_x[-1] + block_width + channel
    core_width = core_right - margin

    free_area = core_width * core_height - len(block_x) * block_width * block_height
    outline = {
        "cells": cells,
        "flops": flops,
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "placed_area_um2": round(placed_area, 1),
        "block_width_um": block_width,
        "block_height_um": block_height,
        "hub_width_um": round(first_x - margin, 4),
        "hub_width_needed_um": round(hub_raw, 3),
        "vertical_channel_um": channel,
        "horizontal_channel_um": round(block_y - margin, 4),
        "block_y_um": block_y,
        "port_buffer_width_um": buffer_width,
        "port_pin_pitch_um": pitch_in,
        "port_band_rows": band_rows,
        "port_band_um": band_height,
        "port_band_y_um": round(core_top - band_height, 4),
        "core_width_um": round(core_width, 4),
        "core_height_um": round(core_height, 4),
        "core_margin_um": margin,
        "die_width_um": round(core_right + margin, 4),
        "die_height_um": round(core_top + margin, 4),
        "utilization": settings["utilization"],
        "repair_allowance": settings["repair_allowance"],
        "hub_utilization": round(placed_area / ((first_x - margin) * strip_height), 4),
        "start_utilization": round(placed_area / free_area, 4),
    }
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "outline.json").write_text(json.dumps(dict(outline, block_x_um=block_x), indent=1) + "\n")

    lines = [f"set outline_{key} {value}\n" for key, value in outline.items()]
    lines += [
        f"set block_master {block['master']}\n",
        f"set block_instances [list {' '.join(block['instances'])}]\n",
        f"set block_x [list {' '.join(str(x) for x in block_x)}]\n",
        f"set block_halo {block['halo_um']}\n",
        f"set port_buffer {band['buffer']}\n",
        f"set tap_distance {settings['tap_distance_um']}\n",
        f"set scan_core_chain {settings['scan_chains']['core']}\n",
        f"set scan_apb_chain {settings['scan_chains']['apb']}\n",
    ]
    (args.out / "outline.tcl").write_text("".join(lines))
    print(json.dumps(outline))


if __name__ == "__main__":
    main()

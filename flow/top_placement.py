#!/usr/bin/env python3
"""Places the partitions and the pins of the top.

Writes the placement file that flow/top_floorplan.tcl applies, in the form of
flow/placement.py. The partitions go in one row in lane order, all R0, at the
x of the outline; each sample bit of the top stands straight above or below
the pin of its partition, both valids in the middle channel, and the ports of
the left edge are spread beside the horizontal channel and beside the hub.
"""
import argparse
import json
import sys
from pathlib import Path

from placement import (Placement, PlacementError, dictionary_sorted, lef_dbu, lef_files, lef_macro,
                       matching, tcl_round, tracks, verilog_module)


def main():
    parser = argparse.ArgumentParser(description="partition and pin places of the top")
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--outline", required=True, type=Path, help="outline.json of flow/top_outline.py")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--level", default="tracker")
    parser.add_argument("--block-lef", required=True, type=Path, help="abstract of the partition")
    parser.add_argument("--lefs", required=True, type=Path, help="file listing the LEFs, one a line")
    parser.add_argument("--layers", required=True, type=Path, help="layers.json of the technology set-up")
    parser.add_argument("--tracks", required=True, type=Path, help="make_tracks script of the kit")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    settings = json.loads(args.settings.read_text())
    outline = json.loads(args.outline.read_text())
    block = settings["block"]
    lefs = lef_files(args.lefs)
    dbu = lef_dbu(lefs)
    ports, instances = verilog_module(args.netlist, args.level)

    margin = outline["core_margin_um"]
    core_y0 = margin
    core_y1 = margin + outline["core_height_um"]
    die = (outline["die_width_um"], outline["die_height_um"])
    placement = Placement(die, dbu, tracks(args.tracks), json.loads(args.layers.read_text())[args.level])

    # partitions
    # one row from left to right in lane order, all R0, on the grid of rows and
    # M4/M5 tracks that the outline chose, so their pins sit on the top's tracks
    parts = dictionary_sorted(n for n, m in instances.items() if m == block["master"])
    if parts != block["instances"]:
        raise PlacementError(f"expected {block['master']} instances {' '.join(block['instances'])}, "
                             f"found {' '.join(parts) or 'none'} in {args.netlist}")
    block_x = outline["block_x_um"]
    block_y = outline["block_y_um"]
    if len(block_x) != len(parts):
        raise PlacementError(f"the outline has {len(block_x)} partition places for {len(parts)} partitions")
    (width, height), block_pins = lef_macro([args.block_lef], block["master"])
    for name, x in zip(parts, block_x):
        placement.macro(name, x, block_y, "R0")
        if not (margin <= x and x + width <= margin + outline["core_width_um"]
                and core_y0 <= block_y and block_y + height <= core_y1):
            raise PlacementError(f"{name} at {x} {block_y} um leaves the core")

    # pins
    # each sample bit of the top stands straight above or below the pin of its
    # partition, so lane j of partition p enters above u_partp and leaves under it
    def pin_x(inst, x, pin):
        shapes = block_pins.get(pin)
        if not shapes:
            raise PlacementError(f"{inst} has no pin {pin} in {args.block_lef}")
        origin = tcl_round(x * dbu)
        low = min(origin + tcl_round(s[1] * dbu) for s in shapes)
        high = max(origin + tcl_round(s[3] * dbu) for s in shapes)
        # the centre of the pin's box, in whole database units as the floorplan took it
        return ((low + high) // 2) / dbu

    buses = {}
    for bus in ("smp_in_data", "smp_out_data"):
        bits = [n for n in block_pins if n.startswith(bus + "[")]
        top_bits = matching(ports, bus + "*")
        if not bits or len(top_bits) != len(parts) * len(bits):
            raise PlacementError(f"{bus}: {len(top_bits)} top bits for {len(parts)} partitions "
                                 f"of {len(bits)} bits each")
        buses[bus] = len(bits)
    per_part = buses["smp_in_data"]
    if buses["smp_out_data"] != per_part:
        raise PlacementError(f"the partition has {per_part} sample inputs and {buses['smp_out_data']} outputs")
    for p, (inst, x) in enumerate(zip(parts, block_x)):
        for bit in range(per_part):
            top_bit = per_part * p + bit
            placement.pin(f"smp_in_data[{top_bit}]", "top", pin_x(inst, x, f"smp_in_data[{bit}]"))
            placement.pin(f"smp_out_data[{top_bit}]", "bottom", pin_x(inst, x, f"smp_out_data[{bit}]"))

    # both valids between lanes 31 and 32, in the channel between u_part3 and u_part4
    vertical = placement.layers["pin_vertical"]
    middle = placement.on_track(block_x[len(parts) // 2] - outline["vertical_channel_um"] / 2, vertical, "x")
    placement.pin("smp_in_valid", "top", middle)
    placement.pin("smp_out_valid", "bottom", middle)

    # left edge
    # clock, resets and scan enter beside the horizontal channel, where the clock
    # trunk and the scan paths run, the apb and loop error above them by the hub
    channel_top = block_y - block["halo_um"]
    low = []
    for pattern in ("clk", "rst_n", "scan_en", "scan_in*", "scan_out*"):
        low += matching(ports, pattern)
    high = matching(ports, "apb_p*") + matching(ports, "loop_*")
    placement.spread(low, "left", core_y0, channel_top)
    placement.spread(high, "left", block_y, core_y1)

    placement.finish(ports)
    placement.write(args.out, [
        f"partition and pin places of {args.level}, written by flow/top_placement.py",
        f"from {args.outline}, {args.netlist}, {args.block_lef} and {args.settings}",
    ])
    print(f"top_placement: {len(placement.macros)} {block['master']} in a row at {block_y} um, "
          f"{len(placement.pins)} pins, in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except PlacementError as error:
        sys.exit(f"top_placement: {error}")

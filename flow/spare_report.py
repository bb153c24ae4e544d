#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import parse_def, read_lef_directions, read_lef_sizes, tie_net

REACH_UM = 20.0
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
GROUP = re.compile(r"spare_(\d+)_")


def centre(component, sizes):
    master, x, y, _ = component
    width, height = sizes[master]
    return x + width / 2, y + height / 2


def top_area(x, y, outline, halo):
    # the band over the partitions holds the sample port buffers alone, and
    # the vertical channels are too narrow for a group
    hub_right = outline["block_x_um"][0] - halo
    if x < hub_right:
        return "covered"
    if y >= outline["port_band_y_um"]:
        return "band"
    if y >= outline["block_y_um"] - halo:
        return "vertical"
    return "covered"


def check_spares(spares, components, nets, directions):
    by_pin = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            by_pin[(inst, pin)] = net
    live_outputs, open_inputs = [], []
    for name in spares:
        master = components[name][0]
        for pin, direction in directions.get(master, {}).items():
            net = by_pin.get((name, pin))
            if direction == "INPUT" and pin not in ("VDD", "VSS"):
                if net is None or not tie_net(net, nets, components, directions):
                    open_inputs.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and net is not None:
                # a tie output may reach spare inputs alone
                others = [(inst, other) for inst, other in nets[net] if (inst, other) != (name, pin)]
                if not master.startswith("TIE") and others:
                    live_outputs.append(f"{name}/{pin}")
                elif any(inst == "PIN" or not inst.startswith("spare_") for inst, _ in others):
                    live_outputs.append(f"{name}/{pin}")
    return live_outputs, open_inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lefs", required=True, type=Path, help="file listing the LEFs, one a line")
    parser.add_argument("--level", default="tracker_part", choices=["tracker_part", "tracker"])
    parser.add_argument("--outline", type=Path, help="the top's outline, for its hub and channels")
    parser.add_argument("--settings", type=Path, help="the top's settings, for the partitions' halo")
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--list", type=Path, help="writes every spare cell with its master and place")
    args = parser.parse_args()

    try:
        lefs = args.lefs.read_text().split()
        sizes = read_lef_sizes(lefs)
        directions = read_lef_directions(lefs)
        _, components, _, nets, _ = parse_def(args.def_file)
        outline = halo = None
        if args.level == "tracker":
            outline = json.loads(args.outline.read_text())
            halo = json.loads(args.settings.read_text())["block"]["halo_um"]
    except (OSError, ValueError, KeyError, AttributeError, TypeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    spares = [n for n in components if n.startswith("spare_")]
    unplaced = [n for n in spares if components[n][1] is None or components[n][0] not in sizes]
    if unplaced:
        print(f"FAIL  inputs: {len(unplaced)} spare cells unplaced or of unknown size, such as {unplaced[0]}")
        return 1
    groups = defaultdict(list)
    for name in spares:
        match = GROUP.match(name)
        groups[match.group(1) if match else name].append(centre(components[name], sizes))
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in groups.items()}

    areas = defaultdict(list)
    for name, component in components.items():
        master = component[0]
        if name.startswith("spare_") or component[1] is None or not KIT_CELL.match(master) or PHYSICAL.match(master):
            continue
        x, y = centre(component, sizes)
        area = top_area(x, y, outline, halo) if outline else "covered"
        distance, group = min(((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in centres.items()),
                              default=(math.inf, None))
        areas[area].append((distance, name, group))

    logic = sum(len(cells) for cells in areas.values())
    mix = Counter(components[n][0] for n in spares)
    print(f"spares: {len(groups)} groups, {len(spares)} cells, "
          f"{100 * len(spares) / max(logic, 1):.2f}% of {logic} logic cells")
    print("mix: " + ", ".join(f"{master} {count}" for master, count in sorted(mix.items())))
    if areas["band"]:
        print(f"set aside: {len(areas['band'])} cells in the port band over the partitions")
    if areas["vertical"]:
        reached = sum(d <= args.reach for d, _, _ in areas["vertical"])
        farthest = max(areas["vertical"])
        print(f"set aside: {len(areas['vertical'])} cells in the vertical channels, {reached} within "
              f"{args.reach:g} um of a group, {len(areas['vertical']) - reached} beyond "
              f"(farthest {farthest[1]}, {farthest[0]:.1f} um)")

    if args.list:
        lines = [f"# generated by flow/spare_report.py from {args.def_file.name} of {args.level}: "
                 "spare cells, lower left corner and orientation, um",
                 "# instance master x_um y_um orient group_x_um group_y_um"]
        for name in sorted(spares, key=lambda n: (int(GROUP.match(n).group(1)) if GROUP.match(n) else -1, n)):
            master, x, y, orient = components[name]
            match = GROUP.match(name)
            gx, gy = centres[match.group(1) if match else name]
            lines.append(f"{name} {master} {x:.3f} {y:.3f} {orient} {gx:.2f} {gy:.2f}")
        args.list.write_text("\n".join(lines) + "\n")

    failures = 0
    covered = areas["covered"]
    beyond = [cell for cell in covered if cell[0] > args.reach]
    worst = max(covered, default=(math.inf, "none", None))
    passed = covered and not beyond
    failures += not passed
    print(f"{'pass' if passed else 'FAIL':4}  coverage: {len(covered)} logic cells, largest distance "
          f"{worst[0]:.2f} um ({worst[1]} to spare_{worst[2]}), {len(beyond)} beyond {args.reach:g} um")

    live_outputs, open_inputs = check_spares(spares, components, nets, directions)
    failures += bool(live_outputs) + bool(open_inputs)
    print(f"{'FAIL' if live_outputs else 'pass':4}  spare outputs: {len(live_outputs)} connected"
          + (f": {' '.join(sorted(live_outputs)[:5])}" if live_outputs else ""))
    print(f"{'FAIL' if open_inputs else 'pass':4}  spare inputs: {len(open_inputs)} not tied"
          + (f": {' '.join(sorted(open_inputs)[:5])}" if open_inputs else ""))
    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Places the SRAMs and the pins of the partition.

Writes a placement file that flow/floorplan.tcl applies line by line:

    macro <instance> <x um> <y um> <orientation>
    pin <port> <layer> <x um> <y um> <edge>

Lines come in the order the floorplan applies them. Figures are written so
that they read back as the very same doubles the floorplan stage computed
before this script took over its arithmetic, and the arithmetic below follows
it step by step (Tcl's round, the order of the operations).
"""
import argparse
import fnmatch
import functools
import json
import math
import re
import sys
from pathlib import Path


class PlacementError(Exception):
    pass


def tcl_round(value):
    # Tcl's round(): half away from zero, on the exact double
    fraction, whole = math.modf(value)
    result = int(whole)
    if fraction >= 0.5:
        result += 1
    elif fraction <= -0.5:
        result -= 1
    return result


def snap(value, step):
    return tcl_round(value / step) * step


def dictionary_compare(left, right):
    # Tcl's lsort -dictionary: case folded, embedded numbers compared as numbers
    i = j = 0
    secondary = 0
    while True:
        if i < len(left) and j < len(right) and left[i].isdigit() and right[j].isdigit():
            zeros = 0
            while right[j] == "0" and j + 1 < len(right) and right[j + 1].isdigit():
                j += 1
                zeros -= 1
            while left[i] == "0" and i + 1 < len(left) and left[i + 1].isdigit():
                i += 1
                zeros += 1
            if secondary == 0:
                secondary = zeros
            diff = 0
            while True:
                if diff == 0:
                    diff = ord(left[i]) - ord(right[j])
                i += 1
                j += 1
                right_digit = j < len(right) and right[j].isdigit()
                left_digit = i < len(left) and left[i].isdigit()
                if not right_digit:
                    if left_digit:
                        return 1
                    if diff:
                        return diff
                    break
                if not left_digit:
                    return -1
            continue
        if i >= len(left) or j >= len(right):
            diff = (ord(left[i]) if i < len(left) else 0) - (ord(right[j]) if j < len(right) else 0)
            break
        a, b = left[i], right[j]
        i += 1
        j += 1
        diff = ord(a.lower()) - ord(b.lower())
        if diff:
            return diff
        if secondary == 0:
            if a.isupper() and b.islower():
                secondary = -1
            elif b.isupper() and a.islower():
                secondary = 1
    return diff or secondary


def dictionary_sorted(names):
    return sorted(names, key=functools.cmp_to_key(dictionary_compare))


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def verilog_module(path, module):
    """Ports (bit by bit) and instances (name to master) of one module of a netlist."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise PlacementError(f"no module {module} in {path}")
    body = match.group(1)
    ports = []
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        for name in (strip_escape(n.strip()) for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{index}]" for index in range(low, high + 1)]
            else:
                ports.append(name)
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[strip_escape(name)] = master
    return ports, instances


def lef_files(lef_list):
    return [Path(p) for p in Path(lef_list).read_text().split()]


def lef_macro(paths, macro):
    """Size and pin boxes (um, as written) of a LEF macro; the first LEF that has it."""
    for path in paths:
        size = None
        pins = {}
        inside = False
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                if inside:
                    break
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                values = [w for w in words[1:] if w not in ("MASK", ";")]
                pins[pin].append((layer, *(float(v) for v in values[:4])))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
        if inside:
            if size is None:
                raise PlacementError(f"LEF {path} has no SIZE of {macro}")
            return size, pins
    raise PlacementError(f"no LEF of {', '.join(str(p) for p in paths)} has the macro {macro}")


def lef_dbu(paths):
    for path in paths:
        match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", Path(path).read_text())
        if match:
            return int(match.group(1))
    raise PlacementError("no LEF gives DATABASE MICRONS")


def tracks(path):
    """Track offset and pitch of each layer and direction, from the make_tracks script."""
    result = {}
    for line in open(path):
        words = line.split()
        if words[:1] != ["make_tracks"]:
            continue
        options = dict(zip(words[2::2], words[3::2]))
        result.setdefault(words[1], {
            "x": (float(options["-x_offset"]), float(options["-x_pitch"])),
            "y": (float(options["-y_offset"]), float(options["-y_pitch"])),
        })
    return result


def matching(ports, pattern, first=0, last=-1):
    names = dictionary_sorted(n for n in ports if fnmatch.fnmatchcase(n, pattern))
    if last < 0:
        return names
    return names[first:last + 1]


class Placement:
    """Places in the order they are taken, with the checks every place has to pass."""

    def __init__(self, die, dbu, track_table, layers):
        self.die = die
        self.dbu = dbu
        self.tracks = track_table
        self.layers = layers
        self.macros = []
        self.pins = []
        self.pin_names = set()

    def macro(self, name, x, y, orient):
        self.macros.append((name, x, y, orient))

    def on_track(self, value, layer, axis):
        offset, pitch = self.tracks[layer][axis]
        return offset + tcl_round((value - offset) / pitch) * pitch

    def check_track(self, name, value, layer, axis):
        offset, pitch = self.tracks[layer][axis]
        steps = (tcl_round(value * self.dbu) - tcl_round(offset * self.dbu)) / tcl_round(pitch * self.dbu)
        if steps != int(steps):
            raise PlacementError(f"pin {name} at {value} um is off the {layer} tracks "
                                 f"({offset} um + k * {pitch} um)")

    def pin(self, name, edge, along):
        layer = self.layers["pin_vertical"] if edge in ("top", "bottom") else self.layers["pin_horizontal"]
        axis = "x" if edge in ("top", "bottom") else "y"
        if name in self.pin_names:
            raise PlacementError(f"port {name} placed twice")
        self.check_track(name, along, layer, axis)
        limit = self.die[0] if axis == "x" else self.die[1]
        if not 0 <= along <= limit:
            raise PlacementError(f"pin {name} at {along} um is outside the {edge} edge (0 to {limit} um)")
        location = {
            "top": (along, self.die[1]),
            "bottom": (along, 0),
            "left": (0, along),
            "right": (self.die[0], along),
        }[edge]
        self.pin_names.add(name)
        self.pins.append((name, layer, *location, edge))

    def spread(self, names, edge, start, end):
        # evenly over the span, each pin in the middle of its share, on a track
        if not names:
            raise PlacementError(f"no ports to spread on the {edge} edge from {start} to {end} um")
        layer = self.layers["pin_vertical"] if edge in ("top", "bottom") else self.layers["pin_horizontal"]
        axis = "x" if edge in ("top", "bottom") else "y"
        step = (end - start) / len(names)
        for index, name in enumerate(names):
            along = start + (index + 0.5) * step
            self.pin(name, edge, self.on_track(along, layer, axis))

    def finish(self, ports):
        missing = [n for n in ports if n not in self.pin_names]
        unknown = sorted(self.pin_names - set(ports))
        if missing:
            raise PlacementError(f"{len(missing)} ports have no place: {' '.join(missing[:8])}")
        if unknown:
            raise PlacementError(f"{len(unknown)} places for ports the netlist lacks: {' '.join(unknown[:8])}")
        spots = {}
        for name, layer, x, y, edge in self.pins:
            key = (layer, tcl_round(x * self.dbu), tcl_round(y * self.dbu))
            if key in spots:
                raise PlacementError(f"pins {spots[key]} and {name} on the same {layer} spot at {x} {y} um")
            spots[key] = name

    def write(self, path, header):
        lines = [f"# {line}\n" for line in header]
        lines.append("# macro <instance> <x um> <y um> <orientation>\n")
        lines += [f"macro {name} {x!r} {y!r} {orient}\n" for name, x, y, orient in self.macros]
        lines.append("# pin <port> <layer> <x um> <y um> <edge>\n")
        lines += [f"pin {name} {layer} {x!r} {y!r} {edge}\n" for name, layer, x, y, edge in self.pins]
        Path(path).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="SRAM and pin places of the partition")
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--outline", required=True, type=Path, help="outline.json of flow/outline.py")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--level", default="tracker_part")
    parser.add_argument("--lefs", required=True, type=Path, help="file listing the LEFs, one a line")
    parser.add_argument("--layers", required=True, type=Path, help="layers.json of the technology set-up")
    parser.add_argument("--tracks", required=True, type=Path, help="make_tracks script of the kit")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    settings = json.loads(args.settings.read_text())
    outline = json.loads(args.outline.read_text())
    sram = settings["sram"]
    lefs = lef_files(args.lefs)
    ports, instances = verilog_module(args.netlist, args.level)

    margin = outline["core_margin_um"]
    core_x0 = margin
    core_y0 = margin
    core_x1 = margin + outline["core_width_um"]
    core_y1 = margin + outline["core_height_um"]
    die = (outline["die_width_um"], outline["die_height_um"])
    placement = Placement(die, lef_dbu(lefs), tracks(args.tracks), json.loads(args.layers.read_text())[args.level])

    # sram row
    # stage b writes from above and stage r reads below, so the memories sit in
    # one row above the middle, each pair mirrored so its pin edges face one
    # channel that also takes the hold buffers of the write pins
    srams = dictionary_sorted(n for n, m in instances.items() if m == sram["master"])
    orients = ["MY", "R0", "MY", "R0"]
    if len(srams) != len(orients) or sram["count"] != len(orients):
        raise PlacementError(f"expected {len(orients)} {sram['master']} instances (settings: {sram['count']}), "
                             f"found {len(srams)} in {args.netlist}")
    (sram_width, sram_height), _ = lef_macro(lefs, sram["master"])
    row_width = 4 * sram_width + 2 * sram["pin_channel_um"] + sram["pair_gap_um"]
    row_x = snap(core_x0 + (outline["core_width_um"] - row_width) / 2, 0.054)
    # 2.16 um is a multiple of both the row height and the M4 pitch, so the
    # macro pins land on tracks
    row_y = snap(core_y0 + sram["row_center_fraction"] * outline["core_height_um"] - sram_height / 2, 2.16)
    channel = sram["pin_channel_um"]
    sram_x = [
        row_x,
        row_x + sram_width + channel,
        row_x + 2 * sram_width + channel + sram["pair_gap_um"],
        row_x + 3 * sram_width + 2 * channel + sram["pair_gap_um"],
    ]
    for name, x, orient in zip(srams, sram_x, orients):
        placement.macro(name, snap(x, 0.054), row_y, orient)
    left, right = min(x for _, x, _, _ in placement.macros), max(x for _, x, _, _ in placement.macros)
    if not (core_x0 <= left and right + sram_width <= core_x1 and core_y0 <= row_y and row_y + sram_height <= core_y1):
        raise PlacementError(f"the sram row from {left} to {right + sram_width} um at {row_y} um leaves the core")

    # pins
    # buses go in bit order, which is lane order, so each lane keeps its column
    # from the upper edge to the lower one. both side edges use the same
    # heights, so the overlap pins of neighbouring partitions face each other
    # across the channel.
    placement.spread(matching(ports, "smp_in_valid") + matching(ports, "smp_in_data*"), "top", core_x0, core_x1)

    middle = (core_x0 + core_x1) / 2
    middle_half = 6.0
    control = []
    for pattern in ("clk", "rst_n", "offset*", "det_gain*", "det_valid", "det_err*",
                    "scan_en", "scan_in*", "scan_out*"):
        control += matching(ports, pattern)
    outputs = matching(ports, "smp_out_data*")
    if not outputs or len(outputs) % 2:
        raise PlacementError(f"smp_out_data has {len(outputs)} bits, the lower edge takes two equal halves")
    half = len(outputs) // 2
    placement.spread(outputs[:half], "bottom", core_x0, middle - middle_half)
    placement.spread(control, "bottom", middle - middle_half, middle + middle_half)
    placement.spread(outputs[half:] + matching(ports, "smp_out_valid"), "bottom", middle + middle_half, core_x1)

    placement.spread(matching(ports, "ovl_in_valid") + matching(ports, "ovl_in_data*"), "left", row_y, core_y1)
    placement.spread(matching(ports, "rdx_out_data*"), "left", core_y0, row_y)
    placement.spread(matching(ports, "ovl_out_valid") + matching(ports, "ovl_out_data*"), "right", row_y, core_y1)
    placement.spread(matching(ports, "rdx_in_data*"), "right", core_y0, row_y)

    placement.finish(ports)
    placement.write(args.out, [
        f"SRAM and pin places of {args.level}, written by flow/placement.py",
        f"from {args.outline}, {args.netlist} and {args.settings}",
    ])
    print(f"placement: {len(placement.macros)} {sram['master']} in a row at {row_y} um, "
          f"{len(placement.pins)} pins, in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except PlacementError as error:
        sys.exit(f"placement: {error}")

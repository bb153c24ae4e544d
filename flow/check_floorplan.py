#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SRAM = "fakeregfile_64x64"
SRAM_ORIENTATIONS = ["FN", "N", "FN", "N"]
PIN_CHANNEL_UM = (6.0, 8.0)
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_MAX = 0.62
MIDDLE_FRACTION = 0.2
SCAN_CHAINS = {"tracker_part": [0, 1], "tracker": [16, 17]}
SIGNAL_TOP_LAYER = {"tracker_part": "M6", "tracker": "M7"}
SUPPLY_PIN_LAYER = {"tracker_part": "M6", "tracker": "M9"}

PIN_SIDES = [
    (r"smp_in_.*", "top"),
    (r"smp_out_.*", "bottom"),
    (r"ovl_in_.*|rdx_out_data.*", "left"),
    (r"ovl_out_.*|rdx_in_data.*", "right"),
    (r"det_.*|offset.*|clk|rst_n|scan_.*", "middle"),
]


class Checks:
    def __init__(self, listed=()):
        self.failures = 0
        self.listed = set(listed)

    def expect(self, condition, name, detail, row=None):
        # a miss listed in the pending list is reported and not counted, and a listed row that
        # passes fails, so that the list follows the layout
        if row in self.listed:
            state = "MISS" if not condition else "FAIL"
            detail += f", listed as {row} in the pending list" + ("" if not condition else " but met")
            if condition:
                self.failures += 1
        else:
            state = "pass" if condition else "FAIL"
            if not condition:
                self.failures += 1
        print(f"{state:4}  {name}: {detail}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
                directions[macro] = {}
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def tie_net(net, nets, components, directions):
    # driven by a tie cell and nothing else: every other term is a cell input
    terms = nets.get(net, [])
    drivers = [(inst, pin) for inst, pin in terms
               if inst == "PIN" or directions.get(components.get(inst, ("",))[0], {}).get(pin) != "INPUT"]
    return (len(drivers) == 1 and drivers[0][0] != "PIN"
            and components.get(drivers[0][0], ("",))[0].startswith("TIE"))


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.M | re.S):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return sections


def parse_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    sections = def_sections(text)

    components = {}
    for entry in sections.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        else:
            name, master = entry.split()[1:3]
            components[name] = (master, None, None, None)

    pins = {}
    for entry in sections.get("PINS", []):
        name = entry.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "special": "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry,
        }

    nets = {}
    for entry in sections.get("NETS", []):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])

    blockages = []
    for entry in sections.get("BLOCKAGES", []):
        if entry.startswith("- PLACEMENT"):
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append([float(v) / units for v in box])
    return die, components, pins, nets, blockages


def check_utilization(checks, outline, settings, components, sizes):
    start = outline["start_utilization"]
    target = settings["utilization"]
    checks.expect(abs(start - target) <= UTILIZATION_TOLERANCE, "start utilization",
                  f"{start:.3f} against {target:.3f} +- {UTILIZATION_TOLERANCE}", row="start_utilization")
    core = outline["core_width_um"] * outline["core_height_um"]
    used = 0.0
    missing = set()
    for master, *_ in components.values():
        if master in sizes:
            used += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    checks.expect(not missing, "cell sizes known", f"{len(missing)} masters without a LEF size")
    placed = used / core
    checks.expect(placed <= PLACED_UTILIZATION_MAX, "placed utilization",
                  f"{placed:.3f}, at most {PLACED_UTILIZATION_MAX}")


def check_die(checks, outline, die):
    width, height = die[2] - die[0], die[3] - die[1]
    checks.expect(abs(width - outline["die_width_um"]) < 0.01 and abs(height - outline["die_height_um"]) < 0.01,
                  "die outline", f"{width:.3f} x {height:.3f} um against the derived "
                  f"{outline['die_width_um']} x {outline['die_height_um']} um")


def check_srams(checks, settings, components, blockages, sizes):
    srams = sorted((c for c in components.items() if c[1][0] == SRAM), key=lambda c: c[1][1] or 0)
    checks.expect(len(srams) == 4, "sram count", f"{len(srams)}")
    if len(srams) != 4:
        return
    orientations = [c[1][3] for c in srams]
    checks.expect(orientations == SRAM_ORIENTATIONS, "sram orientation",
                  f"{' '.join(orientations)} left to right, pin edges facing in pairs")
    width, height = sizes[SRAM]
    rows = {round(c[1][2], 3) for c in srams}
    checks.expect(len(rows) == 1, "sram row", f"bottoms at {sorted(rows)} um")
    for left, right in ((0, 1), (2, 3)):
        gap = srams[right][1][1] - (srams[left][1][1] + width)
        checks.expect(PIN_CHANNEL_UM[0] <= gap <= PIN_CHANNEL_UM[1], f"pin channel {left}-{right}",
                      f"{gap:.2f} um between pin edges, {PIN_CHANNEL_UM[0]} to {PIN_CHANNEL_UM[1]}")

    halo = settings["sram"]["halo_um"]
    for name, (_, x, y, _) in srams:
        keepout = (x - halo, y - halo, x + width + halo, y + height + halo)
        covered = any(b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3 and
                      b[2] >= keepout[2] - 1e-3 and b[3] >= keepout[3] - 1e-3 for b in blockages)
        intruders = [n for n, (m, cx, cy, _) in components.items()
                     if m != SRAM and cx is not None and m in sizes
                     and cx < keepout[2] and cx + sizes[m][0] > keepout[0]
                     and cy < keepout[3] and cy + sizes[m][1] > keepout[1]]
        checks.expect(covered and not intruders, f"keep-out {name}",
                      f"blockage {'present' if covered else 'missing'}, {len(intruders)} cells inside the {halo} um halo")


def pin_side(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def check_pins(checks, die, pins):
    signal = {n: p for n, p in pins.items() if not p["special"]}
    unplaced = [n for n, p in signal.items() if p["x"] is None]
    checks.expect(not unplaced, "pins placed", f"{len(unplaced)} unplaced")
    middle = (die[0] + die[2]) / 2
    half = MIDDLE_FRACTION * (die[2] - die[0]) / 2
    for pattern, side in PIN_SIDES:
        names = [n for n in signal if re.fullmatch(pattern, n) and signal[n]["x"] is not None]
        wrong = []
        for name in names:
            actual = pin_side(signal[name], die)
            if side == "middle":
                if actual != "bottom" or abs(signal[name]["x"] - middle) > half:
                    wrong.append(name)
            elif actual != side:
                wrong.append(name)
        checks.expect(names and not wrong, f"pins {pattern}",
                      f"{len(names)} on the {side} edge" + (f", misplaced: {' '.join(wrong[:5])}" if wrong else ""))
    for bus in ("smp_in_data", "smp_out_data"):
        ordered = sorted((n for n in signal if n.startswith(bus + "[")), key=bit)
        xs = [signal[n]["x"] for n in ordered]
        rising = all(a < b for a, b in zip(xs, xs[1:]))
        checks.expect(len(ordered) == 192 and rising, f"lane order {bus}",
                      f"{len(ordered)} bits, x rising with bit index: {rising}")


def check_layers(checks, level, layers, pins):
    setting = layers[level]
    top, supply_layer = SIGNAL_TOP_LAYER[level], SUPPLY_PIN_LAYER[level]
    checks.expect(setting["signal_max"] == top, "signal layers",
                  f"{setting['signal_min']} to {setting['signal_max']}, top at most {top}")
    checks.expect(setting["supply_pins"] == [supply_layer], "supply pin layer setting",
                  f"{setting['supply_pins']}")
    order = [f"M{i}" for i in range(1, 10)]
    high = [n for n, p in pins.items() if not p["special"] and p["layer"]
            and order.index(p["layer"]) > order.index(top)]
    checks.expect(not high, "signal pin layers", f"{len(high)} above {top}")
    supply = {n: p["layer"] for n, p in pins.items() if p["special"]}
    checks.expect(supply and all(layer == supply_layer for layer in supply.values()),
                  "supply pins", f"{supply}")


def check_scan(checks, components, nets, chains, directions):
    by_pin = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            by_pin[(inst, pin)] = net

    # spare flops
    # a spare stays off the chains only while it is dead: D, SI, SE and CLK
    # tied, QN open. one with a live pin is judged as any other flop.
    def dead_spare(flop):
        inputs = [by_pin.get((flop, pin)) for pin in ("D", "SI", "SE", "CLK")]
        output = by_pin.get((flop, "QN"))
        return (all(net is not None and tie_net(net, nets, components, directions) for net in inputs)
                and (output is None or nets[output] == [(flop, "QN")]))

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    spares = {n for n in scan_flops if n.startswith("spare_") and dead_spare(n)}
    scan_flops -= spares
    print(f"info  spare flops: {len(spares)} set aside, with D, SI, SE and CLK tied and QN open")
    plain_flops = [n for n, c in components.items() if re.match(r"(DFF|ASYNC)", c[0])]
    checks.expect(scan_flops and not plain_flops, "scan flops",
                  f"{len(scan_flops)} scan flops, {len(plain_flops)} without scan")

    def repeater(inst):
        return re.match(r"(BUF|HB|INV)", components.get(inst, ("",))[0])

    def gate(inst):
        return re.match(r"AND2", components.get(inst, ("",))[0])

    # a chain may end through an AND whose other input is scan_en, which holds
    # scan_out low in functional mode
    end_gates = []

    def reach(net):
        # repair may put buffers and inverter pairs on any net, the scan nets too
        found, nets_seen, frontier = [], set(), [net]
        while frontier:
            current = frontier.pop()
            if current is None or current in nets_seen:
                continue
            nets_seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst != "PIN" and pin == "A" and repeater(inst):
                    frontier.append(by_pin.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found, nets_seen

    seen = set()
    stitched = 0
    members = {}
    for chain in chains:
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        members[chain] = []
        length = 0
        reaches_out = False
        while net is not None:
            terms, _ = reach(net)
            following = [inst for inst, pin in terms if pin == "SI"]
            if ("PIN", f"scan_out[{chain}]") in terms:
                reaches_out = True
                break
            gated = [inst for inst, pin in terms if pin == "A" and inst != "PIN" and gate(inst)
                     and ("PIN", f"scan_out[{chain}]") in reach(by_pin.get((inst, "Y")))[0]]
            if not following and gated:
                end_gates.extend(gated)
                reaches_out = True
                break
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            members[chain].append(following[0])
            length += 1
            net = by_pin.get((following[0], "QN"))
        stitched += reaches_out
        checks.expect(length > 0 and reaches_out, f"scan chain {chain}",
                      f"{length} flops from scan_in[{chain}], ends at scan_out[{chain}]: {reaches_out}")
    missing = scan_flops - seen
    checks.expect(stitched == len(chains) and not missing, "scan coverage",
                  f"{stitched} of {len(chains)} chains stitched, {len(missing)} scan flops off every chain")

    _, enable_nets = reach(by_pin.get(("PIN", "scan_en")))
    off_tree = [n for n in scan_flops if by_pin.get((n, "SE")) not in enable_nets]
    checks.expect(not off_tree, "scan enable", f"{len(enable_nets)} nets in the scan_en tree, "
                  f"{len(off_tree)} scan flops off it")
    if end_gates:
        ungated = [g for g in end_gates if by_pin.get((g, "B")) not in enable_nets]
        checks.expect(not ungated, "scan end gates", f"{len(end_gates)} chain ends through an AND, "
                      f"{len(ungated)} of them not gated by the scan_en tree")
    return members, by_pin


BLOCK_GRID_UM = (0.432, 2.16)
VERTICAL_CHANNEL_UM = 4.0
HORIZONTAL_CHANNEL_UM = 8.0
CHANNEL_MAX_UM = 10.0
TOP_PLACED_UTILIZATION_MAX = 0.62
CHAIN_CLOCKS = {16: "clk", 17: "apb_pclk"}
BAND_OFFSET_MAX_UM = 5.0
TOP_PIN_SIDES = [
    (r"smp_in_.*", "top"),
    (r"smp_out_.*", "bottom"),
    (r"clk|rst_n|apb_.*|loop_.*|scan_.*", "left"),
]


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_top_outline(checks, outline, settings, components, blockages, sizes):
    block = settings["block"]
    names = block["instances"]
    width, height = sizes[block["master"]]
    placed = [(n, components.get(n)) for n in names]
    missing = [n for n, c in placed if c is None or c[0] != block["master"] or c[1] is None]
    checks.expect(not missing, "partitions placed", f"{len(names) - len(missing)} of {len(names)}"
                  + (f", missing: {' '.join(missing)}" if missing else ""))
    if missing:
        return
    orientations = {c[3] for _, c in placed}
    checks.expect(orientations == {"N"}, "partition orientation", f"{' '.join(sorted(orientations))}, all N (R0)")
    xs = [c[1] for _, c in placed]
    ys = {round(c[2], 3) for _, c in placed}
    checks.expect(all(a < b for a, b in zip(xs, xs[1:])) and len(ys) == 1, "partition order",
                  f"{' '.join(names)} left to right, bottoms at {sorted(ys)} um")
    grid = all(on_grid(c[1], BLOCK_GRID_UM[0]) and on_grid(c[2], BLOCK_GRID_UM[1]) for _, c in placed)
    checks.expect(grid, "partition grid", f"origins on {BLOCK_GRID_UM[0]} x {BLOCK_GRID_UM[1]} um")
    gaps = [b - (a + width) for a, b in zip(xs, xs[1:])]
    checks.expect(min(gaps) >= VERTICAL_CHANNEL_UM - 1e-6 and max(gaps) <= CHANNEL_MAX_UM + 1e-6, "vertical channels",
                  f"{min(gaps):.3f} to {max(gaps):.3f} um, from {VERTICAL_CHANNEL_UM} to {CHANNEL_MAX_UM}")
    margin = outline["core_margin_um"]
    channel = min(ys) - margin
    checks.expect(HORIZONTAL_CHANNEL_UM - 1e-6 <= channel <= CHANNEL_MAX_UM + 1e-6, "horizontal channel",
                  f"{channel:.3f} um under the partitions, from {HORIZONTAL_CHANNEL_UM} to {CHANNEL_MAX_UM}")
    hub = xs[0] - margin
    checks.expect(abs(hub - outline["hub_width_um"]) < 0.01, "hub width",
                  f"{hub:.3f} um against the derived {outline['hub_width_um']} um")

    halo = block["halo_um"]
    for name, (_, x, y, _) in placed:
        keepout = (x - halo, y - halo, x + width + halo, y + height + halo)
        covered = any(b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3 and
                      b[2] >= keepout[2] - 1e-3 and b[3] >= keepout[3] - 1e-3 for b in blockages)
        intruders = [n for n, (m, cx, cy, _) in components.items()
                     if m != block["master"] and cx is not None and m in sizes
                     and cx < keepout[2] - 1e-6 and cx + sizes[m][0] > keepout[0] + 1e-6
                     and cy < keepout[3] - 1e-6 and cy + sizes[m][1] > keepout[1] + 1e-6]
        checks.expect(covered and not intruders, f"keep-out {name}",
                      f"blockage {'present' if covered else 'missing'}, {len(intruders)} cells inside the {halo} um halo")

    free = outline["core_width_um"] * outline["core_height_um"] - len(names) * width * height
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
               if c[0] in sizes and c[0] != block["master"])
    checks.expect(used / free <= TOP_PLACED_UTILIZATION_MAX, "placed utilization",
                  f"{used / free:.3f} of the area beside the partitions, at most {TOP_PLACED_UTILIZATION_MAX}")
    start = outline["hub_utilization"]
    checks.expect(abs(start - settings["utilization"]) <= UTILIZATION_TOLERANCE, "hub start utilization",
                  f"{start:.3f} against {settings['utilization']:.3f} +- {UTILIZATION_TOLERANCE}")


def check_top_pins(checks, die, pins, components, settings, sizes):
    signal = {n: p for n, p in pins.items() if not p["special"]}
    unplaced = [n for n, p in signal.items() if p["x"] is None]
    checks.expect(not unplaced, "pins placed", f"{len(unplaced)} unplaced")
    for pattern, side in TOP_PIN_SIDES:
        names = [n for n in signal if re.fullmatch(pattern, n) and signal[n]["x"] is not None]
        wrong = [n for n in names if pin_side(signal[n], die) != side]
        checks.expect(names and not wrong, f"pins {pattern}",
                      f"{len(names)} on the {side} edge" + (f", misplaced: {' '.join(wrong[:5])}" if wrong else ""))

    block = settings["block"]
    width = sizes[block["master"]][0]
    spans = [(components[n][1], components[n][1] + width) for n in block["instances"] if n in components]
    for bus in ("smp_in_data", "smp_out_data"):
        ordered = sorted((n for n in signal if n.startswith(bus + "[")), key=bit)
        xs = [signal[n]["x"] for n in ordered]
        rising = all(a < b for a, b in zip(xs, xs[1:]))
        outside = [n for n in ordered if len(spans) == 8
                   and not spans[bit(n) // 192][0] <= signal[n]["x"] <= spans[bit(n) // 192][1]]
        checks.expect(len(ordered) == 1536 and rising and not outside, f"lane order {bus}",
                      f"{len(ordered)} bits, x rising with bit index: {rising}, "
                      f"{len(outside)} bits outside their partition's span")
    if len(spans) == 8:
        between = [n for n in ("smp_in_valid", "smp_out_valid")
                   if n in signal and spans[3][1] <= signal[n]["x"] <= spans[4][0]]
        checks.expect(len(between) == 2, "valid pins", f"{' '.join(between)} between lanes 31 and 32")


def parse_rows(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    return rows


def check_port_band(checks, outline, settings, rows, components, nets, pins, sizes, filled=False):
    band_y = outline["port_band_y_um"]
    band_top = band_y + outline["port_band_um"]
    row_height = settings["site_um"][1]
    margin = outline["core_margin_um"]
    halo = settings["block"]["halo_um"]
    partition_top = outline["block_y_um"] + outline["block_height_um"] + halo
    core_top = margin + outline["core_height_um"]
    checks.expect(abs(band_y - partition_top) < 1e-3 and abs(band_top - core_top) < 1e-3, "port band",
                  f"{outline['port_band_um']} um from {band_y} um, above the partitions' halo "
                  f"at {partition_top:.3f} um and under the core's edge")

    # rows in the band reach over the hub, never over a partition
    width = outline["block_width_um"]
    covers = [(x - halo, x + width + halo) for x in outline["block_x_um"]]
    hub_right = covers[0][0]
    for index in range(outline["port_band_rows"]):
        y = band_y + index * row_height
        spans = [(x0, x1) for x0, ry, x1 in rows if abs(ry - y) < 1e-3]
        hub = any(x0 <= margin + 1e-3 and x1 >= hub_right - 1e-3 for x0, x1 in spans)
        over = [s for s in spans if any(s[0] < c[1] - 1e-3 and s[1] > c[0] + 1e-3 for c in covers)]
        # the finish stage lays the band rows across the whole width for fill,
        # and the band contents below hold them to fill there
        checks.expect(hub and (filled or not over), f"band row {index}",
                      f"at {y:.3f} um, over the hub: {hub}, {len(over)} pieces over a partition"
                      + (" (finished layout, fill alone there)" if filled else ""))

    by_port = {}
    for terms in nets.values():
        for inst, pin in terms:
            if inst == "PIN":
                by_port[pin] = [i for i, _ in terms if i != "PIN"]
    inputs = [n for n in pins if n.startswith("smp_in_")]
    outside = []
    worst = 0.0
    buffers = set()
    for name in inputs:
        # delay cells as port buffers
        loads = by_port.get(name, [])
        component = components.get(loads[0]) if len(loads) == 1 else None
        if not component or component[1] is None or not re.match(r"(BUF|HB)", component[0]):
            outside.append(name)
            continue
        master, x, y, _ = component
        buffers.add(loads[0])
        offset = abs(x + sizes[master][0] / 2 - pins[name]["x"])
        worst = max(worst, offset)
        if not band_y - 1e-3 <= y <= band_top - row_height + 1e-3 or offset > BAND_OFFSET_MAX_UM:
            outside.append(name)
    checks.expect(inputs and not outside, "input buffers in band",
                  f"{len(inputs) - len(outside)} of {len(inputs)} sample inputs meet one buffer in the band "
                  f"within {BAND_OFFSET_MAX_UM} um of their pin, worst {worst:.3f} um"
                  + (f", not: {' '.join(sorted(outside, key=lambda n: (len(n), n))[:5])}" if outside else ""))

    intruders = [n for n, (m, x, y, _) in components.items()
                 if x is not None and m in sizes and n not in buffers and not m.startswith("TAPCELL")
                 and band_y - 1e-3 <= y < band_top - 1e-3
                 and any(x < c[1] - 1e-3 and x + sizes[m][0] > c[0] + 1e-3 for c in covers)]
    checks.expect(not intruders, "band contents",
                  f"{len(intruders)} other cells in the band over the partitions"
                  + (f": {' '.join(sorted(intruders)[:5])}" if intruders else ""))


def check_chain_clocks(checks, components, nets, members, by_pin):
    def clock_port(flop):
        net = by_pin.get((flop, "CLK"))
        for _ in range(20):
            terms = nets.get(net, [])
            ports = [pin for inst, pin in terms if inst == "PIN"]
            if ports:
                return ports[0]
            gates = [inst for inst, pin in terms if pin == "GCLK"]
            buffers = [inst for inst, pin in terms if pin == "Y" and re.match(r"(BUF|HB)", components[inst][0])]
            if gates:
                net = by_pin.get((gates[0], "CLK"))
            elif buffers:
                net = by_pin.get((buffers[0], "A"))
            else:
                return None
        return None

    for chain, clock in CHAIN_CLOCKS.items():
        flops = members.get(chain, [])
        clocks = {clock_port(f) for f in flops}
        checks.expect(flops and clocks == {clock}, f"scan chain {chain} clock",
                      f"{len(flops)} flops on {' '.join(sorted(str(c) for c in clocks))}, expected {clock} alone")
        last = flops[-1] if flops else ""
        checks.expect(flops and "_sync.first_stage" not in last, f"scan chain {chain} end",
                      f"ends on {last or 'nothing'}, no synchronizer first stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="tracker_part", choices=sorted(SCAN_CHAINS))
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--outline", required=True, type=Path)
    parser.add_argument("--layers", required=True, type=Path)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--lefs", required=True, type=Path, help="file listing the LEFs, one a line")
    parser.add_argument("--block-lef", type=Path, help="abstract of the partition, for the top")
    parser.add_argument("--pending", type=Path, help="the pending list, whose rows name the misses it holds")
    parser.add_argument("--filled", action="store_true",
                        help="a finished layout: fill is left out, and band rows may cross the partitions with fill alone")
    args = parser.parse_args()

    try:
        listed = []
        if args.pending:
            listed = [line.split()[0] for line in args.pending.read_text().splitlines() if line.strip()]
        checks = Checks(listed)
        outline = json.loads(args.outline.read_text())
        layers = json.loads(args.layers.read_text())
        settings = json.loads(args.settings.read_text())
        lefs = args.lefs.read_text().split()
        if args.level == "tracker":
            lefs.append(str(args.block_lef))
        sizes = read_lef_sizes(lefs)
        directions = read_lef_directions(lefs)
        die, components, pins, nets, blockages = parse_def(args.def_file)
        if args.filled:
            components = {name: component for name, component in components.items()
                          if not component[0].startswith(("FILLER", "DECAP"))}
    except (OSError, ValueError, KeyError, AttributeError, TypeError, IndexError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    check_die(checks, outline, die)
    if args.level == "tracker":
        check_top_outline(checks, outline, settings, components, blockages, sizes)
        check_top_pins(checks, die, pins, components, settings, sizes)
        check_port_band(checks, outline, settings, parse_rows(args.def_file), components, nets, pins, sizes, args.filled)
    else:
        check_utilization(checks, outline, settings, components, sizes)
        check_srams(checks, settings, components, blockages, sizes)
        check_pins(checks, die, pins)
    check_layers(checks, args.level, layers, pins)
    members, by_pin = check_scan(checks, components, nets, SCAN_CHAINS[args.level], directions)
    if args.level == "tracker":
        check_chain_clocks(checks, components, nets, members, by_pin)
    print(f"{checks.failures} failed" if checks.failures else "all passed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

BLOCK = "tracker_part"
FLOP = re.compile(r"SDFH")
REPEATER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
GATE = re.compile(r"AND2")
CLOCK_GATE = re.compile(r"ICG")
STITCHED = re.compile(r"scan: chain (\d+) stitched through (\d+) flops")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.cells = {}
        self.loads = {}

    def connect(self, inst, pin, net):
        self.cells[inst][1][pin] = net
        self.loads.setdefault(net, []).append((inst, pin))


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def parse_netlist(path, modules):
    text = Path(path).read_text()
    found = 0
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        body = match.group(2)
        for width, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body, re.M):
            module.widths[name] = int(width) + 1 if width else 1
        if re.search(r"^\s*assign\b", body, re.M):
            raise ValueError(f"{path}: assign statements are not followed")
        for cell in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", body, re.M | re.S):
            master, inst, pins = cell.groups()
            if master in ("input", "output", "wire", "module"):
                continue
            module.cells[inst] = (master, {})
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", pins, re.S):
                nets = split_bus(value)
                if len(nets) == 1 and not value.strip().startswith("{"):
                    module.connect(inst, pin, nets[0])
                else:
                    for index, net in enumerate(reversed(nets)):
                        module.connect(inst, f"{pin}[{index}]", net)
        modules[module.name] = module
        found += 1
    if not found:
        raise ValueError(f"{path}: no module")


def enable_tree(module):
    nets, frontier = set(), ["scan_en"]
    while frontier:
        net = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in module.loads.get(net, []):
            master, pins = module.cells[inst]
            if pin == "A" and REPEATER.match(master):
                frontier.append(pins.get("Y"))
    return nets


def next_stage(module, net, enables, port):
    # follow repeaters, inverters and the scan_en gates from a net to the single
    # point where the chain goes on: a scan input, a block's chain or the port
    ends, seen, frontier = [], set(), [(net, 0, False)]
    while frontier:
        current, parity, gated = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current == port:
            ends.append(("port", None, parity, gated))
            continue
        for inst, pin in module.loads.get(current, []):
            master, pins = module.cells[inst]
            if FLOP.match(master) and pin == "SI":
                ends.append(("flop", inst, parity, gated))
            elif master == BLOCK and pin.startswith("scan_in["):
                ends.append(("block", (inst, pin), parity, gated))
            elif pin == "A" and REPEATER.match(master):
                frontier.append((pins.get("Y"), parity, gated))
            elif pin == "A" and INVERTER.match(master):
                frontier.append((pins.get("Y"), parity ^ 1, gated))
            elif pin in ("A", "B") and GATE.match(master) and pins.get("B" if pin == "A" else "A") in enables:
                frontier.append((pins.get("Y"), parity, True))
    return ends


def trace(module, chain, blocks):
    enables = enable_tree(module)
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = length = inversions = 0
    cells = []
    seen = set()
    while True:
        ends = next_stage(module, net, enables, port)
        if len(ends) != 1:
            raise ValueError(f"{module.name} chain {chain}: {len(ends)} ways on after {length} flops from {net}")
        kind, where, parity, gated = ends[0]
        inversions += parity
        if kind == "port":
            return length, flops, inversions, cells, gated
        if where in seen:
            raise ValueError(f"{module.name} chain {chain}: loop at {where}")
        seen.add(where)
        if kind == "flop":
            flops += 1
            length += 1
            cells.append(((where,), inversions % 2))
            inversions += 1
            net = module.cells[where][1].get("QN")
        else:
            inst, pin = where
            inner = int(pin[len("scan_in["):-1])
            if inner not in blocks:
                raise ValueError(f"{module.name} chain {chain}: {inst} chain {inner} was not traced")
            inner_length, inner_inversions, inner_cells = blocks[inner]
            cells += [((inst,) + path, polarity ^ (inversions % 2)) for path, polarity in inner_cells]
            length += inner_length
            inversions += inner_inversions
            net = module.cells[inst][1].get(f"scan_out[{inner}]")


def drivers(module):
    found = {}
    for inst, (master, pins) in module.cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                found.setdefault(net, (inst, pin))
    return found


def clock_port(module, net, driven):
    # back from a flop's clock pin through the tree's buffers, inverters and
    # clock gates to the port that the clock enters at
    for _ in range(64):
        if net in module.widths:
            return net
        inst, pin = driven.get(net, (None, None))
        if inst is None:
            raise ValueError(f"{module.name}: clock net {net} has no driver and is no port")
        master, pins = module.cells[inst]
        if REPEATER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            raise ValueError(f"{module.name}: clock net {net} is driven by {master} {inst}")
    raise ValueError(f"{module.name}: clock net {net} runs through more than 64 cells")


def chain_clock(modules, top, cells, driven):
    # every flop of a chain must take the same clock port
    clocks = set()
    for path, _ in cells:
        if len(path) == 2:
            block = modules[BLOCK]
            inner = clock_port(block, block.cells[path[1]][1]["CLK"], driven[BLOCK])
            net = top.cells[path[0]][1].get(inner)
        else:
            net = top.cells[path[0]][1]["CLK"]
        clocks.add(clock_port(top, net, driven[top.name]))
    if len(clocks) != 1:
        raise ValueError(f"{top.name}: a chain takes the clocks {' '.join(sorted(clocks))}")
    return clocks.pop()


def shift_periods(path):
    periods = {}
    for period, port in re.findall(r"create_clock\s.*?-period\s+([\d.]+).*?get_ports\s+\{?(\w+)\}?", Path(path).read_text()):
        periods[port] = float(period) / 1000
    if not periods:
        raise ValueError(f"{path}: no clock")
    return periods


def stitched_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = STITCHED.search(line)
        if match:
            counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        raise ValueError(f"{path}: no stitched chain reported")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path, help="scan stage log of the top")
    parser.add_argument("--block-report", type=Path, help="scan stage log of the partition")
    parser.add_argument("--out", type=Path, help="plusargs of the scan simulation")
    parser.add_argument("--describe", type=Path, help="chain description for hand-off, in JSON")
    parser.add_argument("--shift-sdc", type=Path, help="constraints of the shift mode, for the clock periods")
    args = parser.parse_args()
    if not args.out and not args.describe:
        parser.error("give --out, --describe or both")
    if args.describe and not args.shift_sdc:
        parser.error("--describe needs --shift-sdc")

    modules = {}
    lines = []
    chains = []
    try:
        for path in args.netlist:
            parse_netlist(path, modules)
        top = modules[args.top]
        reported = stitched_counts(args.report)
        blocks = {}
        if any(master == BLOCK for master, _ in top.cells.values()):
            block = modules[BLOCK]
            block_reported = stitched_counts(args.block_report)
            for chain in range(block.widths["scan_in"]):
                length, flops, inversions, cells, _ = trace(block, chain, {})
                if block_reported.get(chain) != flops:
                    raise ValueError(f"{BLOCK} chain {chain}: {flops} flops in the netlist, "
                                     f"{block_reported.get(chain)} in the layout's report")
                blocks[chain] = (length, inversions, cells)
        periods = shift_periods(args.shift_sdc) if args.describe else {}
        driven = {name: drivers(module) for name, module in modules.items()} if args.describe else {}
        for chain in range(top.widths["scan_in"]):
            length, flops, inversions, cells, gated = trace(top, chain, blocks)
            if (flops or chain in reported) and reported.get(chain) != flops:
                raise ValueError(f"{args.top} chain {chain}: {flops} flops in the netlist, "
                                 f"{reported.get(chain)} in the layout's report")
            if flops == 0 and not blocks:
                raise ValueError(f"{args.top} chain {chain}: no flop")
            lines.append(f"+chain_length_{chain}={length}\n+chain_invert_{chain}={inversions % 2}\n")
            print(f"chain {chain}: {length} flops, {inversions} inverting stages, "
                  f"{'inverted' if inversions % 2 else 'true'} at scan_out")
            if args.describe:
                clock = chain_clock(modules, top, cells, driven)
                if clock not in periods:
                    raise ValueError(f"{args.shift_sdc}: no clock on {clock}, which shifts chain {chain}")
                chains.append({
                    "chain": chain,
                    "scan_in": f"scan_in[{chain}]",
                    "scan_out": f"scan_out[{chain}]",
                    "clock": clock,
                    "shift_period_ns": periods[clock],
                    "length": length,
                    "inverted": bool(inversions % 2),
                    "scan_out_low_in_capture": gated,
                    "cells": ["/".join(name.lstrip("\\") for name in path) for path, _ in cells],
                    "cell_inverted": [polarity for _, polarity in cells],
                })
    except (OSError, ValueError, KeyError) as error:
        print(f"chains: {error}", file=sys.stderr)
        return 1
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(f"+chains={len(lines)}\n" + "".join(lines))
    if args.describe:
        description = {
            "design": args.top,
            "scan_enable": {"port": "scan_en", "shift": 1, "capture": 0},
            "shift_edge": "rising",
            "chains": chains,
        }
        args.describe.parent.mkdir(parents=True, exist_ok=True)
        args.describe.write_text(json.dumps(description, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

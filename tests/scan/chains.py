#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BLOCK = "tracker_part"
FLOP = re.compile(r"SDFH")
REPEATER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
GATE = re.compile(r"AND2")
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
    ends, seen, frontier = [], set(), [(net, 0)]
    while frontier:
        current, parity = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current == port:
            ends.append(("port", None, parity))
            continue
        for inst, pin in module.loads.get(current, []):
            master, pins = module.cells[inst]
            if FLOP.match(master) and pin == "SI":
                ends.append(("flop", inst, parity))
            elif master == BLOCK and pin.startswith("scan_in["):
                ends.append(("block", (inst, pin), parity))
            elif pin == "A" and REPEATER.match(master):
                frontier.append((pins.get("Y"), parity))
            elif pin == "A" and INVERTER.match(master):
                frontier.append((pins.get("Y"), parity ^ 1))
            elif pin in ("A", "B") and GATE.match(master) and pins.get("B" if pin == "A" else "A") in enables:
                frontier.append((pins.get("Y"), parity))
    return ends


def trace(module, chain, blocks):
    enables = enable_tree(module)
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = length = inversions = 0
    seen = set()
    while True:
        ends = next_stage(module, net, enables, port)
        if len(ends) != 1:
            raise ValueError(f"{module.name} chain {chain}: {len(ends)} ways on after {length} flops from {net}")
        kind, where, parity = ends[0]
        inversions += parity
        if kind == "port":
            return length, flops, inversions
        if where in seen:
            raise ValueError(f"{module.name} chain {chain}: loop at {where}")
        seen.add(where)
        if kind == "flop":
            flops += 1
            length += 1
            inversions += 1
            net = module.cells[where][1].get("QN")
        else:
            inst, pin = where
            inner = int(pin[len("scan_in["):-1])
            if inner not in blocks:
                raise ValueError(f"{module.name} chain {chain}: {inst} chain {inner} was not traced")
            inner_length, inner_inversions = blocks[inner]
            length += inner_length
            inversions += inner_inversions
            net = module.cells[inst][1].get(f"scan_out[{inner}]")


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
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    modules = {}
    lines = []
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
                length, flops, inversions = trace(block, chain, {})
                if block_reported.get(chain) != flops:
                    raise ValueError(f"{BLOCK} chain {chain}: {flops} flops in the netlist, "
                                     f"{block_reported.get(chain)} in the layout's report")
                blocks[chain] = (length, inversions)
        for chain in range(top.widths["scan_in"]):
            length, flops, inversions = trace(top, chain, blocks)
            if (flops or chain in reported) and reported.get(chain) != flops:
                raise ValueError(f"{args.top} chain {chain}: {flops} flops in the netlist, "
                                 f"{reported.get(chain)} in the layout's report")
            if flops == 0 and not blocks:
                raise ValueError(f"{args.top} chain {chain}: no flop")
            lines.append(f"+chain_length_{chain}={length}\n+chain_invert_{chain}={inversions % 2}\n")
            print(f"chain {chain}: {length} flops, {inversions} inverting stages, "
                  f"{'inverted' if inversions % 2 else 'true'} at scan_out")
    except (OSError, ValueError, KeyError) as error:
        print(f"chains: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(f"+chains={len(lines)}\n" + "".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Change list of a functional ECO from two gate netlists.

Every net of both netlists gets a signature from random words on the ports
and on the outputs of registers and macros, which both netlists name alike.
The patched netlist's register, macro and port inputs whose signature differs
from the released netlist's are the changed points. The cone of each is
copied from the patched netlist down to the nets whose signature the released
netlist already has; those nets are reused, the nearest driver first.
"""
import argparse
import csv
import json
import random
import re
import sys
from pathlib import Path

ROUNDS = 2
WIDTH = ROUNDS << 17
MASK = (1 << WIDTH) - 1


# liberty

def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    bus_pattern = re.compile(r'^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = cell_pattern.match(line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r'^\s*(ff|latch|statetable|memory)\s*\(', line):
                cell["sequential"] = True
                continue
            match = pin_pattern.match(line) or bus_pattern.match(line)
            if match:
                pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                continue
            if pin is None:
                continue
            match = direction_pattern.match(line)
            if match:
                pin["direction"] = match.group(1)
                continue
            match = function_pattern.match(line)
            if match:
                pin["function"] = match.group(1)
    return cells


def compile_function(text):
    # liberty operators to python's bitwise ones
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"function not understood: {text}")
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# netlist

def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[|\]|[(),;.:]|\S")
    return pattern.findall(text)


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {"input": set(), "output": set(), "inout": set()}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
            names = (match.group(3) if match else rest).replace(",", " ").split()
            if words[0] == "wire":
                continue
            for name in names:
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[words[0]].add(f"{name}[{bit}]")
                else:
                    ports[words[0]].add(name)
            continue
        if words[0] == "assign":
            raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: statement not understood: {statement[:80]}")
        master, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                # bus pins of a macro, most significant bit first, down to bit 0
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit[1:] if bit.startswith("\\") else bit
                continue
            pins[pin] = net[1:] if net.startswith("\\") else net
        instances[name] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, cells, constants):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.leaves = {}
        for port in self.ports["input"]:
            self.leaves[port] = constants.get(port, f"port:{port}")
        unknown = set()
        physical = [name for name, (master, pins) in self.instances.items() if not pins and master not in cells]
        for name in physical:
            del self.instances[name]
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                info = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
                if info is None:
                    raise ValueError(f"{path}: {master} has no pin {pin}")
                if info["direction"] == "output":
                    if cell["sequential"] or not info["function"]:
                        self.leaves[net] = f"leaf:{name}/{pin}"
                    else:
                        self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise ValueError(f"{path}: no liberty for {' '.join(sorted(unknown))}")

    def is_sequential(self, name):
        master, _ = self.instances[name]
        return self.cells[master]["sequential"] or all(
            not info["function"] for info in self.cells[master]["pins"].values() if info["direction"] == "output")

    def signatures(self, words, functions):
        values = {"1'b0": 0, "1'b1": MASK}
        for net, key in self.leaves.items():
            values[net] = key if isinstance(key, int) else words(key)
        order = []
        for net in self.drivers:
            if net in values:
                continue
            stack = [(net, False)]
            while stack:
                current, ready = stack.pop()
                if current in values:
                    continue
                name, pin = self.drivers[current]
                master, pins = self.instances[name]
                inputs, _ = functions(master, pin)
                if ready:
                    environment = {"MASK": MASK}
                    for variable in inputs:
                        source = pins.get(variable)
                        environment[variable] = values[source] if source in values else words(f"open:{name}/{variable}")
                    values[current] = eval(functions(master, pin)[1], {}, environment)
                    continue
                stack.append((current, True))
                for variable in inputs:
                    source = pins.get(variable)
                    if source is not None and source not in values:
                        if source not in self.drivers:
                            values[source] = words(f"net:{source}")
                        else:
                            stack.append((source, False))
            order.append(net)
        return values


def read_placement(def_path, names):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    inside = False
    current = None
    for line in open(def_path):
        if line.startswith("PINS"):
            inside = True
            continue
        if line.startswith("END PINS"):
            break
        if inside:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            match = re.search(r"PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and current:
                pins[current] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released final netlist")
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--patched", required=True, help="patched rtl's synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1 in both netlists")
    parser.add_argument("--prefix", default="eco_status")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, help="change list (csv) to write")
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--verify", type=Path, help="change list (csv) to check, in place of writing one")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    compiled = {}

    def functions(master, pin):
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile_function(cells[master]["pins"][pin]["function"])
        return compiled[key]

    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0

    drawn = {}

    # blocks of patterns, half with one density of ones for every key, so
    # that a whole word is near 0 or near all ones (wide compares against a
    # small bound), half with a density of each key's own, so that rare
    # meetings of several inputs occur
    densities = (1, 2, -2, 4, -4, 6, -6)
    blocks = 128
    share = WIDTH // (blocks * ROUNDS)
    common = [random.Random(f"{args.seed}:block:{index}").choice(densities) for index in range(blocks * ROUNDS)]

    def words(key):
        # each key draws from its own generator, so that a key's words do not
        # hang on the order in which the netlists name their nets
        if key not in drawn:
            generator = random.Random(f"{args.seed}:{key}")
            value = 0
            for index in range(blocks * ROUNDS):
                own = generator.choice(densities)
                density = common[index] if index % 2 == 0 else own
                part = generator.getrandbits(share)
                for _ in range(abs(density) - 1):
                    other = generator.getrandbits(share)
                    part = part & other if density > 0 else part | other
                value |= part << (index * share)
            drawn[key] = value
        return drawn[key]

    released = Design(args.released, cells, constants)
    patched = Design(args.patched, cells, constants)
    released_values = released.signatures(words, functions)
    patched_values = patched.signatures(words, functions)

    # points of comparison: inputs of registers and macros, and output ports
    def points(design):
        found = {}
        for name, (master, pins) in design.instances.items():
            if not design.is_sequential(name):
                continue
            for pin, net in pins.items():
                info = cells[master]["pins"].get(pin) or cells[master]["pins"][pin.split("[")[0]]
                if info["direction"] == "input" and pin not in ("CLK", "SE", "SI"):
                    found[f"{name}/{pin}"] = net
        for port in design.ports["output"]:
            found[port] = port
        return found

    released_points = points(released)
    patched_points = points(patched)
    missing = sorted(set(patched_points) - set(released_points))
    # macros and clock gates may take other pins after layout; only registers
    # and ports matter where the patched netlist has them
    changed = []
    unread = []
    for point, net in sorted(patched_points.items()):
        if point not in released_points:
            continue
        old = released_values.get(released_points[point])
        new = patched_values.get(net)
        if old is None or new is None:
            unread.append(point)
            continue
        if old != new:
            changed.append(point)
    if unread:
        sys.exit(f"status changes: no signature at {' '.join(unread[:10])}")
    if not changed:
        sys.exit("status changes: the patched netlist equals the released one at every point")

    # released nets by signature
    by_signature = {}
    for net, value in released_values.items():
        by_signature.setdefault(value, []).append(net)

    targets = {point.split("/")[0] for point in changed if "/" in point}
    wanted = set(targets)
    for net_list in by_signature.values():
        for net in net_list:
            if net in released.drivers:
                wanted.add(released.drivers[net][0])
    places, port_places = read_placement(args.released_def, wanted)
    xs = [places[name][0] for name in targets if name in places]
    ys = [places[name][1] for name in targets if name in places]
    if not xs:
        sys.exit("status changes: the changed registers have no place in the released DEF")
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))

    def distance(net):
        if net in released.drivers:
            name = released.drivers[net][0]
            place = places.get(name)
        else:
            place = port_places.get(net)
        if place is None:
            return float("inf")
        return abs(place[0] - centre[0]) + abs(place[1] - centre[1])

    port_nets = released.ports["input"] | released.ports["output"] | released.ports["inout"]

    def reusable(net):
        # port nets are kept as they are, and reach the die edge
        return net not in port_nets and not net.startswith("clknet")

    added = {}
    new_nets = {}
    reused = {}

    def resolve(net):
        value = patched_values[net]
        if net in new_nets:
            return new_nets[net]
        candidates = [candidate for candidate in by_signature.get(value, []) if reusable(candidate)]
        if value in (0, MASK) and net not in ("1'b0", "1'b1"):
            raise ValueError(f"net {net} reads constant on every pattern, which the patterns can't tell from a tie")
        if candidates:
            best = min(candidates, key=lambda candidate: (distance(candidate), candidate))
            reused[best] = reused.get(best, 0) + 1
            new_nets[net] = best
            return best
        if net not in patched.drivers:
            raise ValueError(f"net {net} has no driver in the patched netlist and no match in the released one")
        name, pin = patched.drivers[net]
        master, pins = patched.instances[name]
        new_name = f"{args.prefix}_{len(added) + 1}"
        new_net = f"{new_name}_{pin.lower()}"
        new_nets[net] = new_net
        connections = {}
        added[new_name] = {"master": master, "pins": connections, "from": name}
        for other_pin, other_net in pins.items():
            direction = cells[master]["pins"][other_pin]["direction"]
            if direction == "output":
                connections[other_pin] = new_nets[other_net] if other_net == net else None
            else:
                connections[other_pin] = resolve(other_net)
        return new_net

    if args.verify:
        added = {}
        reconnect = []
        with open(args.verify, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or rows[0] != ["kind", "instance", "master", "pin", "net", "old_net", "x_um", "y_um"]:
            sys.exit(f"status changes: {args.verify} does not start with the change list header")
        for row in rows[1:]:
            kind, instance, master, pin, net, old_net = row[:6]
            if kind == "add":
                added[instance] = {"master": master, "pins": {}, "from": ""}
            elif kind == "connect":
                added[instance]["pins"][pin] = net
            elif kind == "reconnect":
                reconnect.append((instance, pin, net, old_net))
            else:
                sys.exit(f"status changes: change line not understood: {','.join(row)}")
    else:
        reconnect = []
        for point in changed:
            if "/" not in point:
                sys.exit(f"status changes: output port {point} changed, which a register change list can't mend")
            instance, pin = point.split("/")
            old_net = released_points[point]
            new_net = resolve(patched_points[point])
            reconnect.append((instance, pin, new_net, old_net))

    # check: the released netlist with the change list gives the patched
    # signature at every point
    check_values = dict(released_values)
    pending = dict(added)
    while pending:
        progress = False
        for name, cell in list(pending.items()):
            inputs = {pin: net for pin, net in cell["pins"].items()
                      if cells[cell["master"]]["pins"][pin]["direction"] != "output"}
            if any(net not in check_values for net in inputs.values()):
                continue
            for pin, net in cell["pins"].items():
                if cells[cell["master"]]["pins"][pin]["direction"] != "output" or net is None:
                    continue
                variables, code = functions(cell["master"], pin)
                environment = {"MASK": MASK}
                environment.update({variable: check_values[inputs[variable]] for variable in variables})
                check_values[net] = eval(code, {}, environment)
            del pending[name]
            progress = True
        if not progress:
            sys.exit("status changes: the added cells form a loop")
    wrong = []
    for point, net in patched_points.items():
        if point not in released_points:
            continue
        target = released_points[point]
        for instance, pin, new_net, old_net in reconnect:
            if point == f"{instance}/{pin}":
                target = new_net
        if check_values.get(target) != patched_values[net]:
            wrong.append(point)
    if wrong:
        sys.exit(f"status changes: the change list leaves {len(wrong)} points unequal, first {wrong[0]}")
    if args.verify:
        print(f"status changes: {args.verify} gives the patched netlist at all {len(patched_points)} points")
        return
    if args.out is None or args.summary is None:
        sys.exit("status changes: give --out and --summary, or --verify")

    # places to aim at: each added cell at the mean of the released cells on
    # its nets and of the other added cells, found by repeated averaging
    for net_list in (list(reused), [old for _, _, _, old in reconnect]):
        for net in net_list:
            if net in released.drivers:
                wanted.add(released.drivers[net][0])
    places, port_places = read_placement(args.released_def, wanted | targets)
    driven_by = {}
    for name, cell in added.items():
        for pin, net in cell["pins"].items():
            if net is not None and cells[cell["master"]]["pins"][pin]["direction"] == "output":
                driven_by[net] = name
    anchors = {name: [] for name in added}
    neighbours = {name: [] for name in added}
    for name, cell in added.items():
        for pin, net in cell["pins"].items():
            if net is None:
                continue
            if net in driven_by and driven_by[net] != name:
                neighbours[name].append(driven_by[net])
                neighbours[driven_by[net]].append(name)
            elif net in released.drivers and released.drivers[net][0] in places:
                anchors[name].append(places[released.drivers[net][0]])
            elif net in port_places:
                anchors[name].append(port_places[net])
    for instance, pin, new_net, old_net in reconnect:
        if new_net in driven_by:
            anchors[driven_by[new_net]].append(places[instance])
    aim = {name: centre for name in added}
    for _ in range(50):
        for name in added:
            points = anchors[name] + [aim[other] for other in neighbours[name]]
            if points:
                aim[name] = (sum(point[0] for point in points) / len(points),
                             sum(point[1] for point in points) / len(points))

    # the cells stay beside the response registers, on the side of their nets
    reach = 8.0
    aim = {name: (min(max(x, centre[0] - reach), centre[0] + reach), min(max(y, centre[1] - reach), centre[1] + reach))
           for name, (x, y) in aim.items()}

    # change list
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["kind", "instance", "master", "pin", "net", "old_net", "x_um", "y_um"])
        for name, cell in added.items():
            writer.writerow(["add", name, cell["master"], "", "", "", f"{aim[name][0]:.3f}", f"{aim[name][1]:.3f}"])
        for name, cell in added.items():
            for pin, net in cell["pins"].items():
                if net is not None:
                    writer.writerow(["connect", name, cell["master"], pin, net, "", "", ""])
        for instance, pin, new_net, old_net in reconnect:
            writer.writerow(["reconnect", instance, released.instances[instance][0], pin, new_net, old_net, "", ""])

    old_nets = sorted({old_net for _, _, _, old_net in reconnect})
    # released cells whose every load is gone: the old inputs of the changed
    # registers, and the cells that fed only them
    inputs_of_added = {net for cell in added.values() for pin, net in cell["pins"].items()
                       if net is not None and cells[cell["master"]]["pins"][pin]["direction"] != "output"}
    loads = {net: len(pins) for net, pins in released.loads.items()}
    for net in old_nets:
        loads[net] -= 1
    for net in inputs_of_added:
        loads[net] = loads.get(net, 0) + 1
    dead_cells = []
    queue = [net for net in old_nets if loads[net] == 0]
    dead = list(queue)
    while queue:
        net = queue.pop()
        if net not in released.drivers:
            continue
        name, _ = released.drivers[net]
        master, pins = released.instances[name]
        outputs = [other for pin, other in pins.items() if cells[master]["pins"][pin]["direction"] == "output"]
        if any(loads.get(other, 0) for other in outputs) or name in dead_cells:
            continue
        dead_cells.append(name)
        for pin, other in pins.items():
            if cells[master]["pins"][pin]["direction"] != "output":
                loads[other] -= 1
                if loads[other] == 0 and other not in released.ports["input"]:
                    queue.append(other)
    summary = {
        "changed_points": changed,
        "missing_in_released": missing,
        "cells_added": len(added),
        "added": {name: {"master": cell["master"], "from": cell["from"]} for name, cell in added.items()},
        "nets_new": sorted({net for cell in added.values() for net in cell["pins"].values()
                            if net is not None and net.startswith(args.prefix)}),
        "nets_reused": sorted(reused),
        "nets_left_without_load": dead,
        "cells_left_without_load": sorted(dead_cells),
        "reconnected": [f"{instance}/{pin}" for instance, pin, _, _ in reconnect],
        "centre_um": centre,
        "signature_bits": WIDTH,
    }
    summary["nets_rerouted"] = len(summary["nets_new"]) + len(set(summary["nets_reused"]) | set(old_nets))
    args.summary.write_text(json.dumps(summary, indent=2) + "\n")
    print(f"status changes: {len(changed)} points changed ({' '.join(changed)}); {len(added)} cells added, "
          f"{len(summary['nets_reused'])} nets reused, {summary['nets_rerouted']} nets to route")


if __name__ == "__main__":
    main()

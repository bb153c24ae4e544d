#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

# kind in the flat figures: liberty timing_type and table prefix
KINDS = {
    "setup": ("setup_rising", "constraint", False),
    "hold": ("hold_rising", "constraint", False),
    "late": ("rising_edge", "cell", False),
    "early": ("rising_edge", "cell", True),
    "through_late": ("combinational", "cell", False),
    "through_early": ("combinational", "cell", True),
}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = close + 1 + (after == ";")
        else:
            raise ValueError(f"{path}: unexpected {following!r} after {name!r}")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        self.axes = {}
        values = [numbers(row) for row in group.attributes["values"]]
        template = templates.get(group.args[0]) if group.args else None
        if template is None or group.args[0] == "scalar":
            self.variables = []
            self.values = values
            return
        self.variables = [template.attributes[f"variable_{index}"] for index in (1, 2)
                          if f"variable_{index}" in template.attributes]
        for index, variable in enumerate(self.variables, 1):
            own = group.attributes.get(f"index_{index}")
            self.axes[variable] = numbers(own[0] if own else template.attributes[f"index_{index}"][0])
        self.values = values

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.axes[self.variables[0]], self.values[0], point[self.variables[0]])
        first, second = self.variables
        row = [interpolate(self.axes[second], values, point[second]) for values in self.values]
        return interpolate(self.axes[first], row, point[first])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def liberty_figures(path, conditions):
    library = parse_liberty(path).find("library")[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.find("pin")
    figures = {}
    for pin in pins:
        # the view lumps the wire inside the block into the output pin's
        # capacitance, and a reader adds that to the external load, as it
        # does for any driver pin: an arc is read at the sum
        own_load = float(pin.attributes.get("capacitance", 0)) \
            if pin.attributes.get("direction") == "output" else 0.0
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type")
            early = "sdf_cond" in timing.attributes
            for kind, (wanted, prefix, wanted_early) in KINDS.items():
                if timing_type != wanted or early != wanted_early:
                    continue
                for transition in ("rise", "fall"):
                    table_name = f"cell_{transition}" if prefix == "cell" else f"{transition}_constraint"
                    tables = timing.find(table_name)
                    if not tables:
                        continue
                    table = Table(tables[0], templates)
                    for slew, load in conditions:
                        point = {
                            "related_pin_transition": slew,
                            "constrained_pin_transition": slew,
                            "input_net_transition": slew,
                            "total_output_net_capacitance": load + own_load,
                        }
                        key = (kind, pin.args[0], timing.attributes["related_pin"], transition, slew, load)
                        figures[key] = table.at(point)
    return figures


def flat_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        kind, port, clock, transition, slew, load, value = line.split()
        figures[(kind, port, clock, transition, float(slew), float(load))] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, type=Path)
    parser.add_argument("--flat", required=True, type=Path, help="figures of flow/liberty_check.tcl")
    parser.add_argument("--tolerance", required=True, type=float, help="ps")
    parser.add_argument("--uncompared", nargs="*", default=[], metavar="PORT:CLOCK_PIN",
                        help="checks that the constraints bound by exceptions, which a view leaves out")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    uncompared = {tuple(pair.split(":", 1)) for pair in args.uncompared}

    try:
        flat = flat_figures(args.flat)
        if not flat:
            raise ValueError(f"{args.flat}: no figures")
        conditions = sorted({(key[4], key[5]) for key in flat})
        liberty = liberty_figures(args.liberty, conditions)
        if not liberty:
            raise ValueError(f"{args.liberty}: no setup, hold or clock-to-output arc")
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"liberty check: {error}", file=sys.stderr)
        return 1

    lines = []
    worst = {}
    failures = 0
    skipped = {}
    for key in sorted(set(flat) | set(liberty)):
        kind, port, clock, transition, slew, load = key
        if kind in ("setup", "hold") and (port, clock) in uncompared:
            skipped[(port, clock)] = skipped.get((port, clock), 0) + 1
            continue
        if key not in flat or key not in liberty:
            found, missing = ("the view", "flat timing") if key in liberty else ("flat timing", "the view")
            lines.append(f"FAIL {kind} {port} {clock} {transition} slew {slew:g} load {load:g}: "
                         f"only in {found}, none in {missing}")
            failures += 1
            continue
        difference = liberty[key] - flat[key]
        group = (kind, slew, load)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, transition, liberty[key], flat[key])
        if abs(difference) > args.tolerance:
            lines.append(f"FAIL {kind} {port} {clock} {transition} slew {slew:g} load {load:g}: "
                         f"view {liberty[key]:.2f} ps, flat {flat[key]:.2f} ps, {difference:+.2f} ps")
            failures += 1

    summary = [f"{'kind':13} {'slew':>5} {'load':>5} {'worst ps':>9}  port"]
    for (kind, slew, load), (difference, port, transition, view, measured) in sorted(worst.items()):
        summary.append(f"{kind:13} {slew:5g} {load:5g} {difference:+9.2f}  {port} {transition} "
                       f"(view {view:.2f}, flat {measured:.2f})")
    for (port, clock), count in sorted(skipped.items()):
        summary.append(f"not compared: {count} checks of {port} against {clock}, bound by exceptions")
    summary.append(f"{len(set(flat) | set(liberty))} figures, {failures} beyond {args.tolerance:g} ps or unmatched")
    text = "\n".join(summary + lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print("\n".join(summary + lines[:20]))
    if failures:
        print(f"liberty check: {args.liberty} FAILED")
        return 1
    print(f"liberty check: {args.liberty} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from liberty_check import Table, liberty_figures, parse_liberty

CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCK_PORTS = ("clk", "apb_pclk")
SLEW_PS = 0.0
LOAD_FF = 4.0

# port groups of the notes: name pattern, clock pin, side
PORT_GROUPS = [
    ("smp_in_data", r"smp_in_data\[\d+\]", "clk", "input"),
    ("smp_in_valid", r"smp_in_valid", "clk", "input"),
    ("smp_out_data", r"smp_out_data\[\d+\]", "clk", "output"),
    ("smp_out_valid", r"smp_out_valid", "clk", "output"),
    ("loop_err, loop_err_valid", r"loop_err(\[\d+\]|_valid)", "clk", "output"),
    ("APB inputs", r"apb_(paddr\[\d+\]|penable|psel|pwdata\[\d+\]|pwrite)", "apb_pclk", "input"),
    ("APB outputs", r"apb_(prdata\[\d+\]|pready|pslverr)", "apb_pclk", "output"),
]


class FiguresError(Exception):
    pass


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def existing(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise FiguresError(f"{path} is missing or empty")
    return path


# hand-off files against the manifest
def check_manifest(handoff, names):
    manifest = json.loads(existing(handoff / "manifest.json").read_text())
    for name in names:
        entry = manifest["files"].get(name)
        if entry is None:
            raise FiguresError(f"{handoff}/manifest.json does not list {name}")
        if sha256(existing(handoff / name)) != entry["sha256"]:
            raise FiguresError(f"{handoff / name} differs from its manifest entry")
    return manifest


def clock_pin_timing(library_path):
    library = parse_liberty(library_path).find("library")[0]
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cell = library.find("cell")[0]
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    figures = {}
    for port in CLOCK_PORTS:
        if port not in pins:
            raise FiguresError(f"{library_path}: no pin {port}")
        for timing in pins[port].find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind == "minimum_period":
                table = timing.find("rise_constraint")[0]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table = timing.find("cell_rise")[0]
            else:
                continue
            figures[(port, kind)] = Table(table, templates).at({"input_net_transition": SLEW_PS})
        for kind in ("minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
            if (port, kind) not in figures:
                raise FiguresError(f"{library_path}: {port} has no {kind}")
    return figures


def clock_arrivals(path):
    ranges = {}
    for line in existing(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        clock, port, kind, count, earliest, earliest_pin, latest, latest_pin = line.split()
        if int(count) == 0:
            raise FiguresError(f"{path}: no {kind} on {clock}")
        low, high = ranges.get(port, ((float("inf"), ""), (float("-inf"), "")))
        ranges[port] = (min(low, (float(earliest), earliest_pin)), max(high, (float(latest), latest_pin)))
    for port in CLOCK_PORTS:
        if port not in ranges:
            raise FiguresError(f"{path}: no register arrivals of {port}")
    return ranges


def port_budgets(handoff):
    figures = {corner: liberty_figures(handoff / f"tracker/tracker_{corner}.lib", [(SLEW_PS, LOAD_FF)])
               for corner in ("slow", "fast")}
    rows = []
    for name, pattern, clock, side in PORT_GROUPS:
        matcher = re.compile(pattern + "$")
        if side == "input":
            wanted = (("setup", "slow", max), ("hold", "fast", max))
        else:
            wanted = (("late", "slow", max), ("early", "fast", min))
        row = [name]
        for kind, corner, pick in wanted:
            values = [(value, key[1]) for key, value in figures[corner].items()
                      if key[0] == kind and key[2] == clock and matcher.match(key[1])]
            if not values:
                raise FiguresError(f"tracker_{corner}.lib: no {kind} arc of {name} against {clock}")
            row.append((pick(values), len({port for _, port in values})))
        rows.append((side, row))
    return rows


def lef_pins(path):
    signal = supply = 0
    for block in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", existing(path).read_text(), re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)\s*;", block[1]):
            supply += 1
        else:
            signal += 1
    if signal == 0:
        raise FiguresError(f"{path}: no signal pins")
    return signal, supply


def scan_chains(path):
    description = json.loads(existing(path).read_text())
    chains = description.get("chains") or []
    if not chains:
        raise FiguresError(f"{path}: no chains")
    for chain in chains:
        if chain["length"] != len(chain["cells"]) or chain["length"] == 0:
            raise FiguresError(f"{path}: chain {chain['chain']} gives length {chain['length']} "
                               f"for {len(chain['cells'])} cells")
    return chains


# the router's extraction of one layout can differ in a few values from
# session to session (27 values, up to 0.33%, in hand-off run 11), so two
# extractions are compared to 1%
def same_extraction(path, reference):
    with open(existing(path)) as first, open(reference) as second:
        for number, (line, other) in enumerate(zip(first, second), 1):
            if line == other:
                continue
            words, others = line.split(), other.split()
            if len(words) != len(others):
                return f"line {number} differs"
            for word, value in zip(words, others):
                if word == value:
                    continue
                try:
                    a, b = float(word), float(value)
                except ValueError:
                    return f"line {number} differs"
                if abs(a - b) > 1e-2 * max(abs(a), abs(b)):
                    return f"line {number}: {word} against {value}"
        if first.readline() or second.readline():
            return "the files differ in length"
    return ""


# trunk report
# its extraction must be the hand-off's own, or the report belongs to another layout
def trunk_branches(trunk, handoff):
    means = {}
    for corner in ("slow", "fast"):
        difference = same_extraction(trunk / f"trunk_report.{corner}.spef", handoff / "tracker/tracker.spef")
        if difference:
            raise FiguresError(f"{trunk}/trunk_report.{corner}.spef is not an extraction of the hand-off "
                               f"layout ({difference})")
        for line in existing(trunk / f"trunk_branches.{corner}.rpt").read_text().splitlines()[1:]:
            fields = line.split()
            if len(fields) == 6 and fields[1] == corner:
                means[(fields[0], corner)] = float(fields[3])
    figures = {}
    for corner in ("slow", "fast"):
        # the apb registers run on their own clock
        core = {group: mean for (group, at), mean in means.items()
                if at == corner and not group.startswith("u_hub.u_apb")}
        partitions = [core.get(f"u_part{index}") for index in range(8)]
        if None in partitions or len(core) <= 8:
            raise FiguresError(f"{trunk}/trunk_branches.{corner}.rpt lacks partitions or other core groups")
        earliest = min(core, key=core.get)
        latest = max(core, key=core.get)
        figures[corner] = {
            "groups": len(core),
            "earliest": (earliest, core[earliest]),
            "latest": (latest, core[latest]),
            "spread": core[latest] - core[earliest],
            "right_half_late": sum(partitions[4:]) / 4 - sum(partitions[:4]) / 4,
        }
    return figures


def write_figures(handoff, trunk, arrivals, layouts):
    used = [f"tracker/tracker_{corner}.lib" for corner in CORNERS] + [
        "tracker/tracker.lef", "tracker/tracker_scan.json", "tracker/tracker.spef"]
    manifest = check_manifest(handoff, used)
    lines = [
        "# generated by make integration-figures",
        f"# layouts of {layouts}",
        f"# hand-off manifest at commit {manifest['commit']}",
        "",
        "clocks: register arrival, ideal rising edge at the pin, 0 ps slew, no derates, ps",
        f"{'port':9} {'corner':6} {'flat earliest':>13} {'flat latest':>11} {'view min':>9} {'view max':>9}"
        "  earliest and latest clock pin, flat",
    ]
    periods = {}
    for corner in CORNERS:
        view = clock_pin_timing(handoff / f"tracker/tracker_{corner}.lib")
        flat = clock_arrivals(Path(f"{arrivals}{corner}.txt"))
        for port in CLOCK_PORTS:
            (early, early_pin), (late, late_pin) = flat[port]
            lines.append(f"{port:9} {CORNER_NAMES[corner]:6} {early:13.2f} {late:11.2f} "
                         f"{view[(port, 'min_clock_tree_path')]:9.2f} {view[(port, 'max_clock_tree_path')]:9.2f}"
                         f"  {early_pin} {late_pin}")
            periods[(port, corner)] = view[(port, "minimum_period")]
    lines.append("")
    lines.append("minimum period of the views, ps")
    for port in CLOCK_PORTS:
        lines.append(f"{port:9} " + " ".join(f"{CORNER_NAMES[corner]} {periods[(port, corner)]:.2f}"
                                              for corner in CORNERS))

    lines += ["", "trunk: mean arrival of the core register groups, trunk report, ps"]
    for corner, figure in trunk_branches(trunk, handoff).items():
        lines.append(f"{CORNER_NAMES[corner]} {figure['groups']} groups, spread {figure['spread']:.1f} "
                     f"({figure['earliest'][0]} {figure['earliest'][1]:.1f} to "
                     f"{figure['latest'][0]} {figure['latest'][1]:.1f}), "
                     f"partitions 4 to 7 after 0 to 3 by {figure['right_half_late']:.1f}")

    lines += ["", f"ports: top views, worst port of each group, {SLEW_PS:g} ps slew, "
                  f"{LOAD_FF:g} fF plus the pin's own capacitance, ps",
              f"{'ports':26} {'setup SS':>9} {'hold FF':>9} {'late SS':>9} {'early FF':>9}  ports"]
    for side, (name, first, second) in port_budgets(handoff):
        (first_value, first_port), first_count = first
        (second_value, second_port), second_count = second
        if side == "input":
            cells = f"{first_value:9.1f} {second_value:9.1f} {'-':>9} {'-':>9}"
        else:
            cells = f"{'-':>9} {'-':>9} {first_value:9.1f} {second_value:9.1f}"
        lines.append(f"{name:26} {cells}  {max(first_count, second_count)}, worst {first_port} and {second_port}")

    signal, supply = lef_pins(handoff / "tracker/tracker.lef")
    lines += ["", f"tracker.lef: {signal} signal pins, {supply} supply pins"]

    chains = scan_chains(handoff / "tracker/tracker_scan.json")
    lines += ["", "scan chains: chain clock cells at scan_out"]
    for chain in chains:
        lines.append(f"{chain['chain']:2} {chain['clock']:8} {chain['length']:5} "
                     f"{'inverted' if chain['inverted'] else 'true'}")
    lines.append(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} cells")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder with manifest.json")
    parser.add_argument("--trunk", required=True, type=Path, help="trunk report folder")
    parser.add_argument("--arrivals", required=True,
                        help="prefix of the clock arrival files of flow/integration_figures.tcl, "
                             "to which CORNER.txt is added")
    parser.add_argument("--layouts", required=True, help="the layouts that the hand-off holds, for the heading")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        text = write_figures(args.handoff, args.trunk, args.arrivals, args.layouts)
    except (OSError, ValueError, KeyError, IndexError, FiguresError) as error:
        print(f"integration figures: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

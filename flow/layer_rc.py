#!/usr/bin/env python3
import argparse
import re
import sys
import zlib
from pathlib import Path

import numpy as np

TOLERANCE = 0.05
MIN_NETS = 30
VIA_NAME = re.compile(r"^via(\d)_?(\d)", re.IGNORECASE)


def read_def(path):
    # net -> per-layer length (um), per-cut via count, clock flag
    nets = {}
    scale = None
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                current = {"layers": {}, "vias": {}, "clock": False, "name": tokens[1]}
                nets[tokens[1].replace("\\", "")] = current
                tokens = tokens[2:]
            walk_route(tokens, current, scale)
    if scale is None or not in_nets:
        sys.exit(f"layer_rc: {path} has no UNITS or NETS section")
    return nets


def walk_route(tokens, net, scale):
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "USE" and index + 1 < len(tokens) and tokens[index + 1] == "CLOCK":
            net["clock"] = True
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            fields = tokens[index + 1:close]
            if len(fields) >= 2 and layer is not None:
                x = last[0] if fields[0] == "*" else float(fields[0])
                y = last[1] if fields[1] == "*" else float(fields[1])
                if last is not None:
                    length = (abs(x - last[0]) + abs(y - last[1])) / scale
                    net["layers"][layer] = net["layers"].get(layer, 0.0) + length
                last = (x, y)
            index = close + 1
            continue
        match = VIA_NAME.match(token)
        if match and layer is not None:
            cut = f"V{min(match.group(1), match.group(2))}"
            net["vias"][cut] = net["vias"].get(cut, 0) + 1
        index += 1


def read_spef(path):
    # net -> (total resistance in ohm, total capacitance in fF)
    names = {}
    totals = {}
    cap_scale = {"PF": 1000.0, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1000.0}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1]) * cap_scale[line.split()[2].upper()]
            elif line.startswith("*R_UNIT"):
                r_unit = float(line.split()[1]) * res_scale[line.split()[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                totals[net] = [0.0, float(fields[2]) * c_unit]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                totals[net][0] += float(line.split()[3]) * r_unit
    if c_unit is None or r_unit is None or not totals:
        sys.exit(f"layer_rc: {path} has no units or no nets")
    return totals


def read_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["set_wire_rc", "-clock"] and "-resistance" in fields:
            table["clock"] = wire_rc(fields[2:])
            continue
        if fields[:2] == ["set", "clock_trunk_wire_rc"]:
            table["clock_trunk"] = wire_rc(line.split("{", 1)[1].rstrip("} ").split())
            continue
        if not fields or fields[0] != "set_layer_rc":
            continue
        options = {fields[i]: fields[i + 1] for i in range(1, len(fields) - 1) if fields[i].startswith("-")}
        name = options.get("-layer") or options.get("-via")
        # the timer's units are kohm and fF, so the table's R is scaled to ohm
        entry = {"r": float(options["-resistance"]) * 1000.0}
        if "-capacitance" in options:
            entry["c"] = float(options["-capacitance"])
        table[name] = entry
    return table


def wire_rc(fields):
    options = dict(zip(fields[0::2], fields[1::2]))
    return {"r": float(options["-resistance"]) * 1000.0, "c": float(options["-capacitance"])}


# the top's own trunk: the clock port's net, the trunk and tap buffers' outputs
# and the delay stages in front of the taps
TRUNK_NET = re.compile(r"^(clk|clk_t\w*_out)$")


def load_level(directory, clock=False):
    wires = read_def(directory / "routed.def")
    extracted = read_spef(directory / "extracted.spef")
    rows = []
    missing = 0
    for name, net in wires.items():
        if not net["layers"]:
            continue
        # clock nets are priced apart; signal nets on a spacing rule are
        # priced by the layer table like any other
        if clock != net["clock"]:
            continue
        if name not in extracted:
            missing += 1
            continue
        rows.append((net, extracted[name]))
    if missing:
        sys.exit(f"layer_rc: {missing} routed nets of {directory} have no extracted parasitics")
    return rows


def design_matrix(rows, layers, cuts):
    lengths = np.array([[net["layers"].get(layer, 0.0) for layer in layers] for net, _ in rows])
    counts = np.array([[net["vias"].get(cut, 0) for cut in cuts] for net, _ in rows], dtype=float)
    resistance = np.array([value[0] for _, value in rows])
    capacitance = np.array([value[1] for _, value in rows])
    # each net is judged on the layer that carries most of its length
    group = np.where(lengths.sum(axis=1) >= 1.0, lengths.argmax(axis=1), -1)
    return {"lengths": lengths, "counts": counts, "r": resistance, "c": capacitance, "group": group}


def fit_resistance(data, layers, cuts):
    # wire and via resistance are additive, so least squares over nets gives both
    matrix = np.hstack([data["lengths"], data["counts"]])
    used = matrix.any(axis=0)
    coef = np.zeros(matrix.shape[1])
    coef[used] = np.linalg.lstsq(matrix[:, used], data["r"], rcond=None)[0]
    return dict(zip(layers + cuts, coef)), {name for name, flag in zip(layers + cuts, used) if flag}


def fit_capacitance(datasets, layers):
    # the estimate carries no via or pin capacitance, so each layer's value is
    # chosen to match the extracted total of the nets that run mostly on it
    groups = sorted({int(g) for data in datasets for g in data["group"] if g >= 0})
    equations = []
    targets = []
    for data in datasets:
        for g in groups:
            chosen = data["group"] == g
            if chosen.any():
                total = data["c"][chosen].sum()
                equations.append(data["lengths"][chosen][:, groups].sum(axis=0) / total)
                targets.append(1.0)
    coef = np.linalg.lstsq(np.array(equations), np.array(targets), rcond=None)[0]
    return {layers[g]: value for g, value in zip(groups, coef)}


def predict(data, table, layers, cuts):
    r_layer = np.array([table[layer]["r"] if layer in table else 0.0 for layer in layers])
    c_layer = np.array([table[layer]["c"] if layer in table else 0.0 for layer in layers])
    r_via = np.array([table[cut]["r"] if cut in table else 0.0 for cut in cuts])
    return data["lengths"] @ r_layer + data["counts"] @ r_via, data["lengths"] @ c_layer


def ratio_error(predicted, extracted):
    # error of the summed estimate and the standard error of that ratio
    ratio = predicted.sum() / extracted.sum()
    count = len(extracted)
    spread = np.sqrt(((predicted - ratio * extracted) ** 2).sum() / max(count * (count - 1), 1)) * count
    return ratio - 1.0, spread / extracted.sum()


def write_table(path, datasets, layers, cuts, label):
    resistance, used = fit_resistance(combine(datasets), layers, cuts)
    capacitance = fit_capacitance(datasets, layers)
    lines = [f"# generated by flow/layer_rc.py, fitted to OpenRCX on the routed {label}, do not edit",
             "# unit resistance in kohm/um and capacitance in fF/um, the timing libraries' units"]
    signal_r = signal_c = signal_length = 0.0
    for layer in layers:
        if layer not in capacitance:
            continue
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer] / 1000.0:.5e} "
                     f"-capacitance {capacitance[layer]:.5e}")
        length = sum(data["lengths"][:, layers.index(layer)].sum() for data in datasets)
        signal_r += resistance[layer] * length
        signal_c += capacitance[layer] * length
        signal_length += length
    for cut in cuts:
        if cut in used and resistance[cut] > 0:
            lines.append(f"set_layer_rc -via {cut} -resistance {resistance[cut] / 1000.0:.4e}")

    # wires of unknown layer take the mean of the routed length
    lines.append(f"set_wire_rc -signal -resistance {signal_r / signal_length / 1000.0:.5e} "
                 f"-capacitance {signal_c / signal_length:.5e}")
    old = Path(path).read_text().splitlines() if Path(path).exists() else []
    lines += [line for line in old if line.startswith(("# clock nets:", "set_wire_rc -clock", "set clock_trunk_wire_rc"))]
    Path(path).write_text("\n".join(lines) + "\n")


def per_length(data):
    length = data["lengths"].sum()
    return data["r"].sum() / length, data["c"].sum() / length


def write_clock(path, data, trunk, label):
    # one per-length value, vias included, for every clock net; the trunk gets
    # its own only where it differs from the leaves by more than the tolerance
    leaf = subset(data, ~trunk)
    r_leaf, c_leaf = per_length(leaf if trunk.any() else data)
    rc_lines = [f"# clock nets: per-length R and C with vias, fitted to OpenRCX on the routed {label}'s clock nets",
                f"set_wire_rc -clock -resistance {r_leaf / 1000.0:.5e} -capacitance {c_leaf:.5e}"]
    if trunk.any():
        r_trunk, c_trunk = per_length(subset(data, trunk))
        if abs(r_trunk / r_leaf - 1) > TOLERANCE or abs(c_trunk / c_leaf - 1) > TOLERANCE:
            rc_lines.append(f"set clock_trunk_wire_rc {{-resistance {r_trunk / 1000.0:.5e} -capacitance {c_trunk:.5e}}}")
        else:
            r_all, c_all = per_length(data)
            rc_lines[1] = f"set_wire_rc -clock -resistance {r_all / 1000.0:.5e} -capacitance {c_all:.5e}"
    old = Path(path).read_text().splitlines()
    kept = [line for line in old
            if not line.startswith(("set_wire_rc -clock", "set clock_trunk_wire_rc", "# clock nets:"))]
    Path(path).write_text("\n".join(kept + rc_lines) + "\n")


def combine(datasets):
    return {key: np.concatenate([data[key] for data in datasets]) for key in datasets[0]}


def subset(data, chosen):
    return {key: value[chosen] for key, value in data.items()}


def parse_level(text):
    name, directory, layers, table = text.split(":")
    low, high = layers.split("-")
    checked = [f"M{i}" for i in range(int(low[1:]), int(high[1:]) + 1)]
    return {"name": name, "directory": Path(directory), "checked": checked, "table": table}


def check(levels, layers, cuts):
    failures = []
    print(f"{'level':<16}{'layer':<7}{'nets':>7}{'R':>9}{'C':>9}{'R error':>9}{'C error':>9}{'C std error':>13}")
    print(f"{'':<16}{'':<7}{'':>7}{'ohm/um':>9}{'fF/um':>9}")
    for level in levels:
        name = level["name"]
        data = level["data"]
        table = read_table(level["table"])
        r_predicted, c_predicted = predict(data, table, layers, cuts)
        for layer in level["checked"]:
            chosen = data["group"] == layers.index(layer)
            count = int(chosen.sum())
            if layer not in table or "c" not in table[layer]:
                failures.append(f"{name} {layer}: not in {level['table']}")
                continue
            if count < MIN_NETS:
                print(f"{name:<16}{layer:<7}{count:>7}{table[layer]['r']:>9.2f}{table[layer]['c']:>9.4f}")
                failures.append(f"{name} {layer}: {count} nets run mostly on the layer, {MIN_NETS} needed to judge")
                continue
            r_error, r_spread = ratio_error(r_predicted[chosen], data["r"][chosen])
            c_error, c_spread = ratio_error(c_predicted[chosen], data["c"][chosen])
            print(f"{name:<16}{layer:<7}{count:>7}{table[layer]['r']:>9.2f}{table[layer]['c']:>9.4f}"
                  f"{r_error:>9.1%}{c_error:>9.1%}{c_spread:>13.1%}")
            # within the tolerance by two standard errors passes, beyond it by two fails
            for kind, error, spread in (("R", r_error, r_spread), ("C", c_error, c_spread)):
                if abs(error) + 2 * spread <= TOLERANCE:
                    continue
                if abs(error) - 2 * spread > TOLERANCE:
                    failures.append(f"{name} {layer}: estimated {kind} off by {error:+.1%}")
                else:
                    failures.append(f"{name} {layer}: estimated {kind} off by {error:+.1%} with a standard "
                                    f"error of {spread:.1%}, too loose to judge")
        print(f"{name:<16}{len(data['r'])} nets, {data['lengths'].sum():.0f} um routed, "
              f"{data['r'].sum() / 1e6:.2f} Mohm and {data['c'].sum() / 1000:.2f} pF extracted")
    return failures


def check_clock(levels, layers, cuts):
    # before global routing a clock net is priced at the table's per-length
    # clock RC, the trunk's own where it has one; on global routes at each
    # layer's, which is shown and not judged here
    failures = []
    print(f"{'level':<16}{'estimate':<14}{'nets':>6}{'length um':>11}{'R error':>9}{'C error':>9}"
          f"{'R std error':>13}{'C std error':>13}")
    for level in levels:
        name = level["name"]
        data = level["clock"]
        trunk = level["trunk"]
        if len(data["r"]) < MIN_NETS:
            failures.append(f"{name} clock: {len(data['r'])} routed clock nets, {MIN_NETS} needed to judge")
            continue
        table = read_table(level["table"])
        if "clock" not in table:
            failures.append(f"{name} clock: no per-length clock RC (set_wire_rc -clock -resistance) "
                            f"in {level['table']}")
            continue
        length = data["lengths"].sum(axis=1)
        trunk_rc = table.get("clock_trunk", table["clock"])
        r_unit = np.where(trunk, trunk_rc["r"], table["clock"]["r"])
        c_unit = np.where(trunk, trunk_rc["c"], table["clock"]["c"])
        judged = {"clock RC": (np.ones(len(length), bool), length * r_unit, length * c_unit)}
        if trunk.any():
            judged["  trunk"] = (trunk, length * r_unit, length * c_unit)
            judged["  leaves"] = (~trunk, length * r_unit, length * c_unit)
        for label, (chosen, r_predicted, c_predicted) in judged.items():
            r_error, r_spread = ratio_error(r_predicted[chosen], data["r"][chosen])
            c_error, c_spread = ratio_error(c_predicted[chosen], data["c"][chosen])
            print(f"{name:<16}{label:<14}{int(chosen.sum()):>6}{length[chosen].sum():>11.0f}{r_error:>9.1%}"
                  f"{c_error:>9.1%}{r_spread:>13.1%}{c_spread:>13.1%}")
            # the sum over this layout's own clock nets is judged, not a sample, so
            # the standard error shows how far a fit moves between layouts and is
            # not added; a table must be judged on a layout it was not fitted to
            for kind, error, spread in (("R", r_error, r_spread), ("C", c_error, c_spread)):
                if abs(error) > TOLERANCE:
                    failures.append(f"{name} clock, {label.strip()}: estimated {kind} off by {error:+.1%} "
                                    f"(standard error {spread:.1%})")
        r_layers, c_layers = predict(data, table, layers, cuts)
        r_error, _ = ratio_error(r_layers, data["r"])
        c_error, _ = ratio_error(c_layers, data["c"])
        print(f"{name:<16}{'layer table':<14}{len(length):>6}{length.sum():>11.0f}{r_error:>9.1%}{c_error:>9.1%}"
              f"{'(global routes, not judged)':>26}")
        print(f"{name:<16}clock unit RC extracted: {data['r'].sum() / length.sum():.2f} ohm/um and "
              f"{data['c'].sum() / length.sum():.4f} fF/um, estimate {table['clock']['r']:.2f} and "
              f"{table['clock']['c']:.4f}" + (f", trunk {trunk_rc['r']:.2f} and {trunk_rc['c']:.4f}"
                                               if "clock_trunk" in table else ""))
        shares = data["lengths"].sum(axis=0) / length.sum()
        print(f"{name:<16}clock length by layer: "
              + ", ".join(f"{layer} {share:.0%}" for layer, share in zip(layers, shares) if share >= 0.005))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:DIR:M2-M6:TABLE, DIR holding routed.def and extracted.spef")
    parser.add_argument("--write", action="store_true", help="fit each table from its levels first")
    parser.add_argument("--clock", action="store_true",
                        help="judge the clock nets' estimates instead of the signal layers")
    parser.add_argument("--holdout", metavar="DIR",
                        help="fit tables into DIR from half of the nets and check them on the other half")
    args = parser.parse_args()

    layers = [f"M{i}" for i in range(1, 8)]
    cuts = [f"V{i}" for i in range(1, 7)]
    levels = [parse_level(text) for text in args.level]
    if args.clock:
        for level in levels:
            rows = load_level(level["directory"], clock=True)
            level["clock"] = design_matrix(rows, layers, cuts)
            trunk = np.array([bool(TRUNK_NET.match(net["name"].replace("\\", ""))) for net, _ in rows])
            # a level without trunk buffers has no trunk, its clock port's net included
            has_trunk = any(net["name"].startswith("clk_t") for net, _ in rows)
            level["trunk"] = trunk & has_trunk
        if args.write:
            # levels that share a table are fitted together
            for table in {level["table"] for level in levels}:
                users = [level for level in levels if level["table"] == table]
                data = combine([level["clock"] for level in users])
                trunk = np.concatenate([level["trunk"] for level in users])
                write_clock(table, data, trunk, " and ".join(level["name"] for level in users))
                print(f"layer_rc: wrote the clock RC of {table}")
        failures = check_clock(levels, layers, cuts)
        for failure in failures:
            print(f"layer_rc: FAIL {failure}")
        if failures:
            sys.exit(1)
        print(f"layer_rc: every clock estimate within {TOLERANCE:.0%} of the extraction")
        return

    for level in levels:
        rows = load_level(level["directory"])
        level["data"] = design_matrix(rows, layers, cuts)
        level["names"] = [net["name"] for net, _ in rows]

    if args.holdout:
        # nets are split by a hash of their name, so the halves do not follow placement
        halves = {}
        for level in levels:
            odd = np.array([zlib.crc32(name.encode()) % 2 == 1 for name in level["names"]])
            halves[level["name"]] = (subset(level["data"], ~odd), subset(level["data"], odd))
            level["data"] = halves[level["name"]][1]
        for table in {level["table"] for level in levels}:
            users = [level for level in levels if level["table"] == table]
            target = Path(args.holdout) / Path(table).name
            write_table(target, [halves[level["name"]][0] for level in users], layers, cuts, "even half")
            for level in users:
                level["table"] = target
    elif args.write:
        for table in {level["table"] for level in levels}:
            users = [level for level in levels if level["table"] == table]
            write_table(table, [level["data"] for level in users], layers, cuts,
                        " and ".join(level["name"] for level in users))
            print(f"layer_rc: wrote {table}")

    failures = check(levels, layers, cuts)
    if failures:
        for failure in failures:
            print(f"layer_rc: FAIL {failure}")
        sys.exit(1)
    print(f"layer_rc: every signal layer within {TOLERANCE:.0%} of the extraction")


if __name__ == "__main__":
    main()

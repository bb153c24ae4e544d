#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

TOLERANCE = 0.05
MIN_NETS = 200
MAX_RELATIVE_ERROR = 0.01
MOSTLY_ON = 0.8
VIA_NAME = re.compile(r"^via(\d)_?(\d)", re.IGNORECASE)


def read_def(path):
    # net -> per-layer length (um), per-cut via count, nondefault flag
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
                current = {"layers": {}, "vias": {}, "ndr": False, "name": tokens[1]}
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
        if token == "NONDEFAULTRULE":
            net["ndr"] = True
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
    wire = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {fields[i]: fields[i + 1] for i in range(1, len(fields) - 1) if fields[i].startswith("-")}
        if fields[0] == "set_wire_rc":
            continue
        name = options.get("-layer") or options.get("-via")
        # the timer's units are kohm and fF, so the table's R is scaled to ohm
        entry = {"r": float(options["-resistance"]) * 1000.0}
        if "-capacitance" in options:
            entry["c"] = float(options["-capacitance"])
        table[name] = entry
    return table


def load_level(directory):
    wires = read_def(directory / "routed.def")
    extracted = read_spef(directory / "extracted.spef")
    rows = []
    missing = 0
    for name, net in wires.items():
        if net["ndr"] or not net["layers"]:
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
    return lengths, counts, resistance, capacitance


def fit(matrix, target):
    # least squares with each coefficient's standard error
    keep = matrix.any(axis=0)
    used = matrix[:, keep]
    coef, _, rank, _ = np.linalg.lstsq(used, target, rcond=None)
    residual = target - used @ coef
    dof = max(len(target) - used.shape[1], 1)
    sigma2 = residual @ residual / dof
    if rank < used.shape[1]:
        stderr = np.full(used.shape[1], np.inf)
    else:
        stderr = np.sqrt(np.diag(np.linalg.inv(used.T @ used)) * sigma2)
    full = np.full(matrix.shape[1], np.nan)
    error = np.full(matrix.shape[1], np.inf)
    full[keep] = coef
    error[keep] = stderr
    return full, error


def level_fit(rows, layers, cuts):
    lengths, counts, resistance, capacitance = design_matrix(rows, layers, cuts)
    matrix = np.hstack([lengths, counts])
    r, r_err = fit(matrix, resistance)
    c, c_err = fit(matrix, capacitance)
    nets = (lengths >= 1.0).sum(axis=0)
    return {"r": r, "r_err": r_err, "c": c, "c_err": c_err, "nets": nets,
            "lengths": lengths, "counts": counts, "resistance": resistance, "capacitance": capacitance}


def mostly_on(result, table, layers, cuts, index):
    # table's estimate against the extraction, on nets with most of their length on one layer
    lengths = result["lengths"]
    total = lengths.sum(axis=1)
    chosen = (lengths[:, index] >= MOSTLY_ON * total) & (total >= 1.0)
    if not chosen.any():
        return 0, float("nan"), float("nan")
    r_table = np.array([table.get(layer, {}).get("r", 0.0) for layer in layers])
    c_table = np.array([table.get(layer, {}).get("c", 0.0) for layer in layers])
    v_table = np.array([table.get(cut, {}).get("r", 0.0) for cut in cuts])
    r_pred = lengths[chosen] @ r_table + result["counts"][chosen] @ v_table
    c_pred = lengths[chosen] @ c_table
    r_ratio = r_pred.sum() / result["resistance"][chosen].sum() - 1.0
    c_ratio = c_pred.sum() / result["capacitance"][chosen].sum() - 1.0
    return int(chosen.sum()), r_ratio, c_ratio


def write_table(path, layers, cuts, fit_result, rows_by_level):
    signal_r = signal_c = signal_length = 0.0
    clock_r = clock_c = clock_length = 0.0
    r = dict(zip(layers + cuts, fit_result["r"]))
    c = dict(zip(layers + cuts, fit_result["c"]))
    lines = ["# generated by flow/layer_rc.py from the extraction of the routed partition and top, do not edit",
             "# unit resistance in kohm/um and capacitance in fF/um, the timing libraries' units"]
    for layer in layers:
        if not np.isfinite(r[layer]) or not np.isfinite(c[layer]):
            continue
        lines.append(f"set_layer_rc -layer {layer} -resistance {r[layer] / 1000.0:.5e} "
                     f"-capacitance {max(c[layer], 1e-10):.5e}")
    for cut in cuts:
        if np.isfinite(r[cut]) and r[cut] > 0:
            lines.append(f"set_layer_rc -via {cut} -resistance {r[cut] / 1000.0:.4e}")

    # default wire, weighted by each layer's share of the routed length
    for rows in rows_by_level:
        for net, _ in rows:
            for layer, length in net["layers"].items():
                if layer not in r:
                    continue
                signal_r += r[layer] * length
                signal_c += c[layer] * length
                signal_length += length
    lines.append(f"set_wire_rc -signal -resistance {signal_r / signal_length / 1000.0:.5e} "
                 f"-capacitance {signal_c / signal_length:.5e}")
    lines.append(f"set_wire_rc -clock -layer M5")
    Path(path).write_text("\n".join(lines) + "\n")


def parse_level(text):
    name, directory, layers = text.split(":")
    low, high = layers.split("-")
    checked = [f"M{i}" for i in range(int(low[1:]), int(high[1:]) + 1)]
    return name, Path(directory), checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:DIR:M2-M6, DIR holding routed.def and extracted.spef")
    parser.add_argument("--table", required=True)
    parser.add_argument("--write", action="store_true", help="fit both levels together and write the table first")
    args = parser.parse_args()

    levels = [parse_level(text) for text in args.level]
    rows_by_level = [load_level(directory) for _, directory, _ in levels]
    layers = [f"M{i}" for i in range(1, 8)]
    cuts = [f"V{i}" for i in range(1, 7)]

    if args.write:
        pooled = level_fit([row for rows in rows_by_level for row in rows], layers, cuts)
        write_table(args.table, layers, cuts, pooled, rows_by_level)
        print(f"layer_rc: wrote {args.table} from {sum(len(rows) for rows in rows_by_level)} nets")

    table = read_table(args.table)
    failures = []
    print(f"{'level':<13}{'layer':<7}{'nets':>7}{'R table':>10}{'R rcx':>10}{'error':>8}"
          f"{'C table':>10}{'C rcx':>10}{'error':>8}   {'mostly on':>9}{'R':>8}{'C':>8}")
    print(f"{'':<13}{'':<7}{'':>7}{'ohm/um':>10}{'ohm/um':>10}{'':>8}{'fF/um':>10}{'fF/um':>10}{'':>8}")
    for (name, _, checked), rows in zip(levels, rows_by_level):
        result = level_fit(rows, layers, cuts)
        for layer in checked:
            index = layers.index(layer)
            nets = int(result["nets"][index])
            r_fit, c_fit = result["r"][index], result["c"][index]
            entry = table.get(layer)
            if entry is None or "c" not in entry:
                failures.append(f"{name} {layer}: not in the table")
                continue
            r_error = entry["r"] / r_fit - 1.0
            c_error = entry["c"] / c_fit - 1.0
            count, r_mostly, c_mostly = mostly_on(result, table, layers, cuts, index)
            print(f"{name:<13}{layer:<7}{nets:>7}{entry['r']:>10.2f}{r_fit:>10.2f}{r_error:>8.1%}"
                  f"{entry['c']:>10.4f}{c_fit:>10.4f}{c_error:>8.1%}   {count:>9}{r_mostly:>8.1%}{c_mostly:>8.1%}")
            if nets < MIN_NETS:
                failures.append(f"{name} {layer}: {nets} nets with 1 um or more on the layer, "
                                f"{MIN_NETS} needed to judge")
                continue
            spread = max(result["r_err"][index] / abs(r_fit), result["c_err"][index] / abs(c_fit))
            if not spread <= MAX_RELATIVE_ERROR:
                failures.append(f"{name} {layer}: fit too loose to judge "
                                f"(standard error {spread:.1%} of the value)")
            if abs(r_error) > TOLERANCE or abs(c_error) > TOLERANCE:
                failures.append(f"{name} {layer}: table off by {r_error:+.1%} in R and {c_error:+.1%} in C")
        lengths = result["lengths"]
        print(f"{name:<13}{len(rows)} nets, {lengths.sum():.0f} um routed, "
              f"{result['resistance'].sum() / 1e6:.2f} Mohm and {result['capacitance'].sum() / 1000:.2f} pF extracted")

    if failures:
        for failure in failures:
            print(f"layer_rc: FAIL {failure}")
        sys.exit(1)
    print(f"layer_rc: every signal layer within {TOLERANCE:.0%} of the extraction")


if __name__ == "__main__":
    main()

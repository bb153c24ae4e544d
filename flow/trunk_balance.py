#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import shutil
import statistics
import re
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("slow", "fast")
LABELS = {"slow": "SS", "fast": "FF"}
# price of a change in ps of error on its tap, so that a change is made only
# where it gains more
SIZE_PENALTY = 1.0
STAGE_PENALTY = 3.0
# a tap within this share of the spread of the targets needs no change, and
# the targets are chosen for a predicted spread this far inside the limit,
# which leaves room for the new routes
DEADBAND_SHARE = 0.3
MARGIN_SHARE = 0.3
# the hub's taps stand in the hub's fence, whose rows hold no room for a wider
# cell or a new stage beside them, so they take only another flavor of their
# own size or lose a stage
FENCED_TAPS = ("clk_tap_hub", "clk_tap_hub_gates")


def run(command, env, log, may_fail=False):
    started = time.monotonic()
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(["bash", "-c", command], env=env, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode and not may_fail:
        sys.exit(f"trunk balance: {command} failed with exit code {result.returncode}, see {log}")
    return time.monotonic() - started, result.returncode == 0


def unplaced_cells(log):
    # the cells that detailed placement names before it stops with DPL-0036
    names = re.findall(r"\[INFO DPL-0035\]\s+(\S+)", Path(log).read_text())
    failed = "DPL-0036" in Path(log).read_text()
    return names if failed else []


def read_report(path):
    report = {"groups": {}, "masters": {}, "pins": {}, "stages": {}, "trials": {}, "cross": {}, "slack": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "group":
            tap, master, pins, mean = fields[1:]
            report["groups"][tap] = float(mean)
            report["masters"][tap] = master
            report["pins"][tap] = int(pins)
            report["stages"][tap] = []
        elif kind == "stage":
            report["stages"][fields[1]].append((fields[2], float(fields[3])))
        elif kind == "trial":
            report["trials"].setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif kind == "cross":
            tap, master, other, mean = fields[1:]
            report["cross"].setdefault((tap, master), {})[other] = float(mean)
        elif kind == "slack":
            report["slack"][fields[1]] = float(fields[2])
        elif kind == "corner":
            report["inside"] = float(fields[2])
    if not report["groups"]:
        sys.exit(f"trunk balance: no groups in {path}")
    return report


def spread(groups):
    return max(groups.values()) - min(groups.values())


def options(tap, reports, stage_delay):
    """Predicted means of a tap at both corners for each master and one stage
    more, none or one fewer, with the price of the change."""
    slow, fast = reports["slow"], reports["fast"]
    own = slow["masters"][tap]
    found = []
    fenced = tap in FENCED_TAPS
    for master in slow["trials"][tap]:
        if fenced and master.rsplit("_", 1)[0] != own.rsplit("_", 1)[0]:
            continue
        base = {corner: reports[corner]["trials"][tap][master] for corner in CORNERS}
        if master == own:
            base = {corner: reports[corner]["groups"][tap] for corner in CORNERS}
        steps = [0] if fenced else [0, 1]
        if slow["stages"][tap]:
            steps.append(-1)
        for step in steps:
            mean = dict(base)
            for corner in CORNERS:
                if step == 1:
                    mean[corner] += stage_delay[corner]
                elif step == -1:
                    mean[corner] -= reports[corner]["stages"][tap][0][1]
            price = (SIZE_PENALTY if master != own else 0.0) + (STAGE_PENALTY if step else 0.0)
            found.append((price, master, step, mean))
    if fast["masters"][tap] != own:
        sys.exit(f"trunk balance: {tap} has two masters in the corner reports")
    return found


def cross_effects(reports):
    """Shift of each tap's mean when a tap on the same net takes another
    master, at each corner."""
    effects = {}
    for corner in CORNERS:
        groups = reports[corner]["groups"]
        for (tap, master), others in reports[corner]["cross"].items():
            for other, mean in others.items():
                effects.setdefault((tap, master), {}).setdefault(other, {})[corner] = mean - groups[other]
    return effects


def predict(picked, reports, effects):
    means = {tap: dict(option[3]) for tap, option in picked.items()}
    for tap, (price, master, step, mean) in picked.items():
        if master == reports["slow"]["masters"][tap] or step:
            continue
        for other, shift in effects.get((tap, master), {}).items():
            for corner in CORNERS:
                means[other][corner] += shift[corner]
    return means


def pick(choices, targets, offsets, deadband):
    picked = {}
    for tap, found in choices.items():
        shift = offsets.get(tap, {"slow": 0.0, "fast": 0.0})
        picked[tap] = min(found, key=lambda option: max(0.0, max(abs(option[3][c] + shift[c] - targets[c])
                                                                 for c in CORNERS) - deadband) + option[0])
    return picked


def score(means, picked, aim):
    worst = max(spread({tap: mean[corner] for tap, mean in means.items()}) for corner in CORNERS)
    return 10.0 * max(0.0, worst - aim) + sum(option[0] for option in picked.values()), worst


def choose(reports, limit):
    """Targets at both corners and per tap the option that comes nearest to
    them, over a grid of targets, for the fewest changes that bring the
    predicted spread inside the aim. The best targets are then refined with
    the shifts that a tap's new master gives the other taps on its net."""
    taps = list(reports["slow"]["groups"])
    measured = [statistics.median(delay for stages in reports[c]["stages"].values() for _, delay in stages)
                if any(reports[c]["stages"].values()) else None for c in CORNERS]
    if None in measured:
        sys.exit("trunk balance: no delay stage in the layout to take a stage delay from")
    stage_delay = dict(zip(CORNERS, measured))
    choices = {tap: options(tap, reports, stage_delay) for tap in taps}
    effects = cross_effects(reports)
    deadband = DEADBAND_SHARE * limit
    aim = (1.0 - MARGIN_SHARE) * limit
    ranges = {}
    for corner in CORNERS:
        values = [option[3][corner] for found in choices.values() for option in found]
        ranges[corner] = [min(values) + step for step in range(int(max(values) - min(values)) + 1)]
    grid = []
    for target_slow, target_fast in itertools.product(ranges["slow"], ranges["fast"]):
        targets = {"slow": target_slow, "fast": target_fast}
        picked = pick(choices, targets, {}, deadband)
        means = {tap: option[3] for tap, option in picked.items()}
        grid.append((score(means, picked, aim)[0], target_slow, target_fast))
    best = None
    for _, target_slow, target_fast in sorted(grid)[:40]:
        targets = {"slow": target_slow, "fast": target_fast}
        picked = pick(choices, targets, {}, deadband)
        for _ in range(3):
            means = predict(picked, reports, effects)
            offsets = {tap: {c: means[tap][c] - picked[tap][3][c] for c in CORNERS} for tap in taps}
            picked = pick(choices, targets, offsets, deadband)
        total, worst = score(predict(picked, reports, effects), picked, aim)
        if best is None or total < best[0]:
            best = (total, worst, (target_slow, target_fast), picked)
    return best, stage_delay


def change_list(picked, reports):
    changes = []
    for tap, (price, master, step, mean) in picked.items():
        if master != reports["slow"]["masters"][tap]:
            changes.append(("size", tap, master))
        if step == 1:
            changes.append(("add", tap, "BUFx2_ASAP7_75t_L"))
        elif step == -1:
            changes.append(("remove", tap, ""))
    return changes


def def_routes(path):
    """Routing text of each regular net of a DEF."""
    routes = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
                routing = False
            if "+ ROUTED" in stripped:
                routing = True
            if routing:
                text.append(stripped)
            if stripped.endswith(";"):
                routes[name] = "\n".join(text)
    return routes


def group_table(before, after):
    lines = [f"{'group':<20} {'pins':>5} {'SS before':>10} {'SS after':>10} {'FF before':>10} {'FF after':>10}"]
    for tap in before["slow"]["groups"]:
        row = [before[c]["groups"][tap] for c in CORNERS]
        row_after = [after[c]["groups"][tap] if after else float("nan") for c in CORNERS]
        lines.append(f"{tap:<20} {before['slow']['pins'][tap]:>5} {row[0]:>10.1f} {row_after[0]:>10.1f} "
                     f"{row[1]:>10.1f} {row_after[1]:>10.1f}")
    spreads = [spread(before[c]["groups"]) for c in CORNERS]
    spreads_after = [spread(after[c]["groups"]) if after else float("nan") for c in CORNERS]
    lines.append(f"{'spread':<20} {'':>5} {spreads[0]:>10.1f} {spreads_after[0]:>10.1f} "
                 f"{spreads[1]:>10.1f} {spreads_after[1]:>10.1f}")
    for check in ("setup", "hold"):
        values = [before[c]["slack"][check] for c in CORNERS]
        values_after = [after[c]["slack"][check] if after else float("nan") for c in CORNERS]
        lines.append(f"{'worst ' + check:<20} {'':>5} {values[0]:>10.1f} {values_after[0]:>10.1f} "
                     f"{values[1]:>10.1f} {values_after[1]:>10.1f}")
    return lines


def figures(reports):
    return {LABELS[c]: {"groups": reports[c]["groups"], "spread_ps": round(spread(reports[c]["groups"]), 2),
                        "setup_ps": reports[c]["slack"]["setup"], "hold_ps": reports[c]["slack"]["hold"]}
            for c in CORNERS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--passes", type=int, default=3)
    parser.add_argument("--spread", type=float, default=15.0, help="largest spread of group means, ps")
    parser.add_argument("--masters", required=True, help="tap masters to try, space-separated")
    parser.add_argument("--apply", required=True, help="command that runs flow/trunk_balance_apply.tcl")
    parser.add_argument("--report", required=True, help="command that runs flow/trunk_balance_report.tcl")
    args = parser.parse_args()

    work = args.out / "trunk_balance"
    reports_dir = args.out / "reports" / "trunk_balance"
    logs = args.out / "logs" / "trunk_balance"
    for folder in (work, reports_dir, logs):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
    env = dict(os.environ, TRUNK_MASTERS=args.masters)
    started = time.monotonic()

    def apply(tag, db_in, changes, db_out=None, may_fail=False):
        step = dict(env, TRUNK_DB_IN=str(db_in), TRUNK_CHANGES=str(changes or ""),
                    TRUNK_DEF_OUT=str(work / f"{tag}.def"), TRUNK_SUMMARY=str(work / f"{tag}.apply"),
                    TRUNK_DRC=str(reports_dir / f"{tag}_drc.rpt"))
        if db_out:
            step["TRUNK_DB_OUT"] = str(db_out)
        seconds, done = run(args.apply, step, logs / f"{tag}_apply.log", may_fail)
        if not done:
            return None, unplaced_cells(logs / f"{tag}_apply.log"), seconds
        counts, routed = {}, []
        for line in (work / f"{tag}.apply").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "count":
                counts[fields[1]] = int(fields[2])
            else:
                routed.append(fields[1])
        return counts, routed, seconds

    def report(tag):
        found = {}
        seconds = 0.0
        for corner in CORNERS:
            step = dict(env, FLOW_DEF=str(work / f"{tag}.def"), FLOW_CORNER=corner, TRUNK_WORK=str(work / tag),
                        TRUNK_REPORT=str(reports_dir / f"{tag}.{corner}.tsv"))
            seconds += run(args.report, step, logs / f"{tag}_{corner}.log")[0]
            found[corner] = read_report(reports_dir / f"{tag}.{corner}.tsv")
        return found, seconds

    db = args.out / "6_route.odb"
    apply("pass0", db, None)
    base_def = work / "pass0.def"
    current, _ = report("pass0")
    print("trunk balance: routed top, " + describe(current))
    record = []
    stop = "pass limit reached"
    for number in range(1, args.passes + 1):
        if max(spread(current[c]["groups"]) for c in CORNERS) <= args.spread:
            stop = "every group within the spread"
            break
        tag = f"pass{number}"
        pass_started = time.monotonic()
        (_, predicted, targets, picked), stage_delay = choose(current, args.spread)
        changes = change_list(picked, current)
        if not changes:
            stop = "no change left to make"
            break
        # where detailed placement finds no room for a changed tap, the pass runs
        # again without the changes of the taps it names, at most twice
        changes_file = work / f"{tag}_changes.csv"
        dropped = []
        for attempt in range(3):
            changes_file.write_text("kind,tap,master\n" + "".join(f"{k},{t},{m}\n" for k, t, m in changes))
            counts, routed, _ = apply(tag, db, changes_file, work / f"{tag}.odb", may_fail=attempt < 2)
            if counts is not None:
                break
            unplaced = [name for name in routed if any(name == tap for _, tap, _ in changes)]
            if not unplaced:
                sys.exit(f"trunk balance: {tag} failed with no changed tap named by the placer, see "
                         f"{logs / (tag + '_apply.log')}")
            print(f"trunk balance: {tag}: detailed placement found no room for {' '.join(unplaced)}, "
                  f"the pass runs again without their changes")
            dropped += unplaced
            changes = [change for change in changes if change[1] not in unplaced]
            if not changes:
                break
        if counts is None or not changes:
            stop = "no change left that placement can take"
            break
        after, _ = report(tag)

        # nets whose wires differ from the pass before, against those that
        # the pass routed on purpose
        old_routes = def_routes(base_def)
        new_routes = def_routes(work / f"{tag}.def")
        changed = sorted(name for name in set(old_routes) | set(new_routes)
                         if old_routes.get(name) != new_routes.get(name))
        expected = set(routed) | (set(new_routes) ^ set(old_routes))
        others = [name for name in changed if name not in expected]
        worst_before = max(spread(current[c]["groups"]) for c in CORNERS)
        worst_after = max(spread(after[c]["groups"]) for c in CORNERS)
        kept = worst_after < worst_before and counts["drc"] == 0
        entry = {
            "pass": number,
            "targets_ps": {"SS": targets[0], "FF": targets[1]},
            "stage_delay_ps": {LABELS[c]: round(stage_delay[c], 2) for c in CORNERS},
            "predicted_spread_ps": round(predicted, 2),
            "changes": [list(change) for change in changes],
            "taps_without_room": dropped,
            "decaps_removed": counts["decap"],
            "nets_rerouted": changed,
            "other_nets_rerouted": others,
            "drc": counts["drc"],
            "before": figures(current),
            "after": figures(after),
            "kept": kept,
            "minutes": round((time.monotonic() - pass_started) / 60, 1),
        }
        record.append(entry)
        write_pass(reports_dir / f"{tag}.rpt", entry, current, after)
        print(f"trunk balance: {tag}: {len(changes)} changes, {len(changed)} nets rerouted "
              f"({len(others)} outside the trunk edits), {counts['decap']} decaps removed, {counts['drc']} DRC; "
              f"{describe(after)}; {'kept' if kept else 'dropped'}; {entry['minutes']} min")
        if counts["drc"]:
            stop = f"{tag} left {counts['drc']} DRC markers"
            break
        if not kept:
            stop = f"{tag} gained nothing"
            break
        db = work / f"{tag}.odb"
        base_def = work / f"{tag}.def"
        current = after
    else:
        if max(spread(current[c]["groups"]) for c in CORNERS) <= args.spread:
            stop = "every group within the spread"

    shutil.copyfile(db, args.out / "6_trunk.odb")
    met = max(spread(current[c]["groups"]) for c in CORNERS) <= args.spread
    summary = {"spread_ps": args.spread, "passes": record, "stop": stop, "database": db.name,
               "final": figures(current), "met": met,
               "minutes": round((time.monotonic() - started) / 60, 1)}
    (reports_dir / "passes.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"trunk balance: stopped, {stop}; {db.name} kept as 6_trunk.odb; {describe(current)}; "
          f"{summary['minutes']} min")
    if not met:
        print(f"trunk balance: SPREAD MISSED, groups more than {args.spread} ps apart")


def describe(reports):
    return ", ".join(f"{LABELS[c]} spread {spread(reports[c]['groups']):.1f} ps, setup "
                     f"{reports[c]['slack']['setup']:+.1f} ps, hold {reports[c]['slack']['hold']:+.1f} ps"
                     for c in CORNERS)


def write_pass(path, entry, before, after):
    lines = [f"pass {entry['pass']}: targets SS {entry['targets_ps']['SS']:.1f} ps, FF {entry['targets_ps']['FF']:.1f} ps, "
             f"predicted spread {entry['predicted_spread_ps']:.1f} ps", ""]
    lines += group_table(before, after)
    lines += ["", "changes"]
    lines += [f"  {kind:<7} {tap:<20} {master}" for kind, tap, master in entry["changes"]]
    lines += ["", f"decap cells removed: {entry['decaps_removed']}",
              f"nets rerouted: {len(entry['nets_rerouted'])}"]
    lines += [f"  {name}" for name in entry["nets_rerouted"]]
    lines += [f"nets rerouted outside the edits: {len(entry['other_nets_rerouted'])}"]
    lines += [f"  {name}" for name in entry["other_nets_rerouted"]]
    lines += [f"DRC markers: {entry['drc']}", f"kept: {entry['kept']}"]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import csv
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_changes import ReportError, read_report, summary  # noqa: E402

KINDS = ("size", "vt", "hold", "buffer")
ELECTRICAL_WEIGHT = 10.0


def run(command, env, log):
    started = time.monotonic()
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(["bash", "-c", command], env=env, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"eco: {command} failed with exit code {result.returncode}, see {log}")
    return time.monotonic() - started


def score(figures):
    electrical = figures["slew_violators"] + figures["capacitance_violators"] + figures["fanout_violators"]
    return figures["setup_shortfall_ps"] + figures["hold_shortfall_ps"] + ELECTRICAL_WEIGHT * electrical


def missed(figures):
    return figures["setup_missed"] + figures["hold_missed"] + figures["slew_violators"] \
        + figures["capacitance_violators"] + figures["fanout_violators"]


def read_pairs(path):
    pairs = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split("\t")
        pairs[key] = int(value)
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--db", default="6_route.odb", help="the routed database in OUT that the rounds start from")
    parser.add_argument("--apply", required=True, help="command that runs flow/eco_apply.tcl")
    parser.add_argument("--report", required=True, help="command that runs flow/eco_report.tcl")
    args = parser.parse_args()

    settings = json.loads(args.settings.read_text())
    level = settings["levels"][args.level]
    rounds = settings["rounds"]
    work = args.out / "eco"
    reports = args.out / "reports" / "eco"
    logs = args.out / "logs" / "eco"
    for folder in (work, reports, logs):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)

    env = dict(os.environ)
    env["ECO_SETUP_TARGET"] = str(level["setup_ps"])
    env["ECO_HOLD_TARGET"] = str(level["hold_ps"])
    env["ECO_SETUP_CASE"] = " ".join(f"{port} {value}" for port, value in level.get("setup_case_analysis", {}).items())
    env["ECO_CONSTANT_PORTS"] = " ".join(level.get("constant_ports", []))
    barred = [option for pattern in level.get("no_hold_cells_from", []) for option in ("--no-hold-cells-from", pattern)]

    def apply(tag, db_in, changes, db_out=None):
        step = dict(env, ECO_DB_IN=str(db_in), ECO_CHANGES=str(changes or ""), ECO_DEF_OUT=str(work / f"{tag}.def"),
                    ECO_DONT_TOUCH=str(work / f"{tag}.dont_touch"), ECO_SUMMARY=str(work / f"{tag}.apply"),
                    ECO_DRC=str(reports / f"{tag}_drc.rpt"))
        if db_out:
            step["ECO_DB_OUT"] = str(db_out)
        seconds = run(args.apply, step, logs / f"{tag}_apply.log")
        return read_pairs(work / f"{tag}.apply"), seconds

    def report(tag):
        step = dict(env, ECO_DEF=str(work / f"{tag}.def"), ECO_DONT_TOUCH=str(work / f"{tag}.dont_touch"),
                    ECO_REPORT=str(reports / f"{tag}.rpt"), ECO_WORK=str(work / tag))
        seconds = run(args.report, step, logs / f"{tag}_report.log")
        try:
            return read_report(reports / f"{tag}.rpt"), seconds
        except ReportError as error:
            sys.exit(f"eco: {error}")

    # starting point
    db = args.out / args.db
    _, export_seconds = apply("round0", db, None)
    current, report_seconds = report("round0")
    figures = summary(current)
    print(f"eco: routed database, {describe(figures)}; {minutes(export_seconds + report_seconds)}")
    record = []
    stop = "round limit reached"

    for number in range(1, rounds + 1):
        if not missed(figures):
            stop = "every target met"
            break
        tag = f"round{number}"
        changes = reports / f"{tag}_changes.csv"
        started = time.monotonic()
        result = subprocess.run([sys.executable, str(Path(__file__).resolve().parent / "eco_changes.py"),
                                 str(reports / f"round{number - 1}.rpt"), "--out", str(changes),
                                 "--round", str(number), *barred], capture_output=True, text=True)
        (logs / f"{tag}_changes.log").write_text(result.stdout + result.stderr)
        if result.returncode:
            sys.exit(f"eco: the change list of {tag} failed: {result.stderr.strip()}")
        print(result.stdout.splitlines()[0] if result.stdout else "eco: no output from the change list")
        with open(changes) as listing:
            listed = list(csv.DictReader(listing))
        if not listed:
            stop = "no change left to make"
            break
        applied, apply_seconds = apply(tag, db, changes, work / f"{tag}.odb")
        after, report_seconds = report(tag)
        after_figures = summary(after)
        gained = score(after_figures) < score(figures) - 0.1
        clean = applied["drc"] == 0
        entry = {
            "round": number,
            "changes": {kind: applied[kind] for kind in KINDS},
            "left": applied["left"],
            "rewired_nets": applied["rewired"],
            "drc": applied["drc"],
            "before": figures,
            "after": after_figures,
            "kept": gained and clean,
            "minutes": round((time.monotonic() - started) / 60, 1),
        }
        record.append(entry)
        print(f"eco: {tag}: {', '.join(f'{applied[kind]} {kind}' for kind in KINDS)}, "
              f"{applied['rewired']} nets rewired, {applied['drc']} DRC; {describe(after_figures)}; "
              f"{'kept' if entry['kept'] else 'dropped'}; {entry['minutes']} min")
        if not clean:
            stop = f"{tag} left {applied['drc']} DRC violations"
            break
        if not gained:
            stop = f"{tag} gained nothing"
            break
        db = work / f"{tag}.odb"
        figures = after_figures
    else:
        if not missed(figures):
            stop = "every target met"

    shutil.copyfile(db, args.out / "6_eco.odb")
    met = not missed(figures)
    summary_record = {
        "level": args.level,
        "targets": {"setup_ps": level["setup_ps"], "hold_ps": level["hold_ps"]},
        "rounds": record,
        "stop": stop,
        "database": db.name,
        "final": figures,
        "targets_met": met,
    }
    (reports / "rounds.json").write_text(json.dumps(summary_record, indent=1) + "\n")
    write_csv(reports / "rounds.csv", record)
    print(f"eco: stopped, {stop}; {db.name} kept as 6_eco.odb; {describe(figures)}")
    if not met:
        print(f"eco: TARGETS MISSED at {args.level}: setup {level['setup_ps']} ps, hold {level['hold_ps']} ps, "
              "no limit violation")


def describe(figures):
    return (f"setup worst {figures['setup_worst_ps']:+.2f} ps with {figures['setup_missed']} ends short, "
            f"hold worst {figures['hold_worst_ps']:+.2f} ps with {figures['hold_missed']} short, "
            f"{figures['slew_violators']} slew, {figures['capacitance_violators']} cap and "
            f"{figures['fanout_violators']} fanout violators")


def minutes(seconds):
    return f"{seconds / 60:.1f} min"


def write_csv(path, record):
    columns = ["round", *KINDS, "left", "rewired_nets", "drc", "kept", "minutes"]
    figures = ["setup_worst_ps", "setup_missed", "hold_worst_ps", "hold_missed", "slew_violators",
               "capacitance_violators", "fanout_violators", "slvt_share"]
    columns += [f"{when}_{name}" for when in ("before", "after") for name in figures]
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(columns)
        for entry in record:
            row = [entry["round"], *(entry["changes"][kind] for kind in KINDS), entry["left"],
                   entry["rewired_nets"], entry["drc"], entry["kept"], entry["minutes"]]
            row += [entry[when][name] for when in ("before", "after") for name in figures]
            writer.writerow(row)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

SECTIONS = ("groups", "setup", "hold", "limits", "nets")
VT_SPEED = {"R": 0, "L": 1, "SL": 2}
CELL_NAME = re.compile(r"^(?P<function>[A-Z][A-Z0-9]*?)x(?P<drive>\d*p?\d+)(?P<flavor>f?)_ASAP7_75t_(?P<vt>R|L|SL)$")

# planning allowances, in ps and fF
HOLD_EXTRA = 0.5
MAX_HOLD_CELLS = 4
MIN_GAIN = 0.5
MIN_SIZE_GAIN = 2.0
WIRE_CAP = 0.5
PORT_DRIVE = 2.0


class ReportError(Exception):
    pass


@dataclass
class Stage:
    instance: str
    master: str
    in_pin: str
    out_pin: str
    wire: float
    in_slew: float
    out_slew: float
    load: float
    delay: float
    setup: float
    hold: float
    x: float
    y: float
    flags: set


@dataclass
class Endpoint:
    pin: str
    start: str
    group: str
    slack: float
    other: float
    slew: float
    cap: float
    x: float
    y: float
    flags: set
    stages: list = field(default_factory=list)


@dataclass
class Load:
    pin: str
    master: str
    x: float
    y: float
    cap: float


@dataclass
class Net:
    name: str
    driver: str
    driver_master: str
    x: float
    y: float
    driver_slew: float
    cap: float
    flags: set
    loads: list = field(default_factory=list)
    violations: list = field(default_factory=list)


@dataclass
class Report:
    path: Path
    level: str = ""
    targets: dict = field(default_factory=dict)
    cells: int = 0
    slvt: int = 0
    slvt_share: float = 0.0
    dont_use: list = field(default_factory=list)
    libraries: dict = field(default_factory=lambda: {"slow": [], "fast": []})
    groups: list = field(default_factory=list)
    setup: list = field(default_factory=list)
    hold: list = field(default_factory=list)
    violations: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)


# report

def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None
    if math.isnan(value):
        raise ReportError(f"{where}: '{text}' is not a number")
    return value


def count(text, where):
    if not text.isdigit():
        raise ReportError(f"{where}: '{text}' is not a count")
    return int(text)


def flag_set(text):
    return set() if text == "-" else set(text.split(","))


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    report = Report(path)
    fields_of = {
        "eco_report": 1, "level": 1, "target": 2, "slvt": 3, "dont_use": 1, "library": 2,
        "section": 2, "group": 4, "endpoint": 11, "stage": 14, "violation": 5, "net": 9, "load": 5, "end": 0,
    }
    allowed = {
        None: {"eco_report", "level", "target", "slvt", "dont_use", "library", "section"},
        "groups": {"group", "section"},
        "setup": {"endpoint", "stage", "section"},
        "hold": {"endpoint", "stage", "section"},
        "limits": {"violation", "section"},
        "nets": {"net", "load", "end"},
    }
    section = None
    seen = []
    declared = {}
    counted = {name: 0 for name in SECTIONS}
    pending = 0
    owner = None
    ended = False
    lines = path.read_text().splitlines()
    for number_of_line, line in enumerate(lines, 1):
        where = f"{path}:{number_of_line}"
        if ended:
            raise ReportError(f"{where}: text after the end of the report")
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind not in fields_of:
            raise ReportError(f"{where}: line not understood: {line!r}")
        if len(values) != fields_of[kind]:
            raise ReportError(f"{where}: {kind} wants {fields_of[kind]} fields, has {len(values)}")
        if kind not in allowed[section]:
            raise ReportError(f"{where}: {kind} line out of place in section {section or 'header'}")
        if pending and kind not in ("stage", "load"):
            raise ReportError(f"{where}: {pending} more lines of {owner} expected")
        if kind in ("stage", "load"):
            if not pending:
                raise ReportError(f"{where}: {kind} line without its owner")
            pending -= 1

        if kind == "eco_report":
            if values[0] != "1":
                raise ReportError(f"{where}: report format {values[0]} is not 1")
        elif kind == "level":
            report.level = values[0]
        elif kind == "target":
            report.targets[values[0]] = number(values[1], where)
        elif kind == "slvt":
            report.cells = count(values[0], where)
            report.slvt = count(values[1], where)
            report.slvt_share = number(values[2], where)
        elif kind == "dont_use":
            report.dont_use.append(values[0])
        elif kind == "library":
            if values[0] not in report.libraries:
                raise ReportError(f"{where}: corner {values[0]} unknown")
            report.libraries[values[0]].append(values[1])
        elif kind == "section":
            name = values[0]
            expected = SECTIONS[len(seen)] if len(seen) < len(SECTIONS) else None
            if name != expected:
                raise ReportError(f"{where}: section {name} where {expected} was due")
            if section is not None and counted[section] != declared[section]:
                raise ReportError(f"{where}: section {section} holds {counted[section]} records, "
                                  f"its header says {declared[section]}")
            section = name
            seen.append(name)
            declared[name] = count(values[1], where)
        elif kind == "group":
            if values[0] not in ("setup", "hold"):
                raise ReportError(f"{where}: group kind {values[0]} unknown")
            report.groups.append((values[0], values[1], number(values[2], where), count(values[3], where)))
            counted[section] += 1
        elif kind == "endpoint":
            endpoint = Endpoint(values[0], values[1], values[2], number(values[3], where), number(values[4], where),
                                number(values[5], where), number(values[6], where), number(values[7], where),
                                number(values[8], where), flag_set(values[9]))
            getattr(report, section).append(endpoint)
            pending = count(values[10], where)
            owner = endpoint
            counted[section] += 1
        elif kind == "stage":
            owner.stages.append(Stage(values[0], values[1], values[2], values[3],
                                      *(number(value, where) for value in values[4:13]), flag_set(values[13])))
        elif kind == "violation":
            if values[0] not in ("slew", "capacitance", "fanout"):
                raise ReportError(f"{where}: limit {values[0]} unknown")
            report.violations.append((values[0], values[1], number(values[2], where),
                                      number(values[3], where), values[4]))
            counted[section] += 1
        elif kind == "net":
            net = Net(values[0], values[1], values[2], number(values[3], where), number(values[4], where),
                      number(values[5], where), number(values[6], where), flag_set(values[7]))
            report.nets[net.name] = net
            pending = count(values[8], where)
            owner = net
            counted[section] += 1
        elif kind == "load":
            owner.loads.append(Load(values[0], values[1], number(values[2], where), number(values[3], where),
                                    number(values[4], where)))
        elif kind == "end":
            if counted[section] != declared[section]:
                raise ReportError(f"{where}: section {section} holds {counted[section]} records, "
                                  f"its header says {declared[section]}")
            ended = True

    missing = [name for name in SECTIONS if name not in seen]
    if missing:
        raise ReportError(f"{path}: section {', '.join(missing)} missing")
    if not ended:
        raise ReportError(f"{path}: report ends without its end line")
    for name in ("setup", "hold"):
        if name not in report.targets:
            raise ReportError(f"{path}: no {name} target")
    if not report.level or not report.cells or not report.libraries["slow"] or not report.libraries["fast"]:
        raise ReportError(f"{path}: header lacks the level, the cell count or the libraries")
    for kind, pin, value, limit, net in report.violations:
        if net not in report.nets:
            raise ReportError(f"{path}: violation at {pin} names net {net}, which the nets section lacks")
        report.nets[net].violations.append((kind, pin, value, limit))
    return report


def summary(report):
    def worst(kind):
        slacks = [slack for group_kind, _, slack, _ in report.groups if group_kind == kind]
        return min(slacks) if slacks else math.inf

    def shortfall(endpoints, target):
        return sum(target - endpoint.slack for endpoint in endpoints)

    counts = {kind: 0 for kind in ("slew", "capacitance", "fanout")}
    for kind, *_ in report.violations:
        counts[kind] += 1
    return {
        "setup_worst_ps": worst("setup"),
        "setup_missed": len(report.setup),
        "setup_shortfall_ps": round(shortfall(report.setup, report.targets["setup"]), 2),
        "hold_worst_ps": worst("hold"),
        "hold_missed": len(report.hold),
        "hold_shortfall_ps": round(shortfall(report.hold, report.targets["hold"]), 2),
        "slew_violators": counts["slew"],
        "capacitance_violators": counts["capacitance"],
        "fanout_violators": counts["fanout"],
        "slvt_share": round(report.slvt / report.cells, 4),
    }


# liberty

def drive_value(text):
    return float(text.replace("p", ".")) if not text.startswith("p") else float("0." + text[1:])


class Table:
    def __init__(self, index_1, index_2, values):
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values

    @staticmethod
    def axis(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        low, high = index[position], index[position + 1]
        return position, position + 1, (value - low) / (high - low)

    def __call__(self, slew, load):
        i0, i1, fraction_1 = self.axis(self.index_1, slew)
        if not self.index_2:
            row = self.values[0]
            return row[i0] + (row[i1] - row[i0]) * fraction_1
        j0, j1, fraction_2 = self.axis(self.index_2, load)
        low = self.values[i0][j0] + (self.values[i0][j1] - self.values[i0][j0]) * fraction_2
        high = self.values[i1][j0] + (self.values[i1][j1] - self.values[i1][j0]) * fraction_2
        return low + (high - low) * fraction_1


@dataclass
class Cell:
    name: str
    function: str
    drive: float
    vt: str
    area: float
    pins: dict
    arcs: dict

    def arc(self, in_pin, out_pin):
        return self.arcs.get((in_pin, out_pin))


GROUP_HEAD = re.compile(r"([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*\{|[{}]")
COMMENT = re.compile(r"/\*.*?\*/", re.S)


def children(text):
    found = []
    depth = 0
    start = None
    head = None
    for match in GROUP_HEAD.finditer(text):
        token = match.group(0)
        if match.group(1):
            if depth == 0:
                head = (match.group(1), match.group(2).strip().strip('"'))
                start = match.end()
            depth += 1
        elif token == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0 and head:
                found.append((head[0], head[1], text[start:match.start()]))
                head = None
            if depth < 0:
                break
    return found


def attribute(text, name):
    match = re.search(r"(?<![\w])" + name + r"[ \t]*:[ \t]*\"?([^;\"\n]+)", text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ")) if value]


def table(text):
    index = {}
    for name in ("index_1", "index_2"):
        match = re.search(name + r"\s*\(\s*\"([^\"]*)\"\s*\)", text)
        index[name] = numbers(match.group(1)) if match else []
    match = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    if not index["index_1"]:
        index["index_1"] = [0.0]
    if len(rows) == 1 and index["index_2"] and len(rows[0]) == len(index["index_1"]) * len(index["index_2"]):
        width = len(index["index_2"])
        rows = [rows[0][i:i + width] for i in range(0, len(rows[0]), width)]
    if index["index_2"] and len(rows) != len(index["index_1"]):
        raise ValueError("table rows do not match index_1")
    return Table(index["index_1"], index["index_2"], rows)


def parse_cell(name, body, parts):
    body = COMMENT.sub("", body)
    pins = {}
    arcs = {}
    for kind, pin, pin_body in children(body):
        if kind != "pin":
            continue
        flat = re.sub(r"\{[^{}]*\}", "", pin_body)
        pins[pin] = {
            "direction": attribute(flat, "direction"),
            "capacitance": float(attribute(flat, "capacitance") or 0.0),
            "max_capacitance": float(attribute(flat, "max_capacitance") or math.inf),
        }
        for group, _, timing in children(pin_body):
            if group != "timing":
                continue
            related = attribute(timing, "related_pin")
            timing_type = attribute(timing, "timing_type") or "combinational"
            if related is None or timing_type.startswith(("setup", "hold", "recovery", "removal", "min_", "skew")):
                continue
            tables = {table_kind: table(table_body) for table_kind, _, table_body in children(timing)
                      if table_kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            if tables:
                arcs.setdefault((related, pin), {}).update(tables)
    area = float(attribute(re.sub(r"\{[^{}]*\}", "", body), "area") or 0.0)
    return Cell(name, parts["function"], drive_value(parts["drive"]), parts["vt"], area, pins, arcs)


class Library:
    def __init__(self, report, functions):
        self.corners = {}
        self.default_slew = {}
        for corner, files in report.libraries.items():
            cells = {}
            for file in files:
                text = Path(file).read_text(errors="replace")
                match = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
                if match:
                    self.default_slew[corner] = min(float(match.group(1)), self.default_slew.get(corner, math.inf))
                heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
                for position, head in enumerate(heads):
                    parts = CELL_NAME.match(head.group(1))
                    if not parts or parts["function"] not in functions:
                        continue
                    end = heads[position + 1].start() if position + 1 < len(heads) else len(text)
                    cells[head.group(1)] = parse_cell(head.group(1), text[head.end():end], parts)
            self.corners[corner] = cells
        self.slow = self.corners["slow"]
        self.fast = self.corners["fast"]

    def family(self, cell):
        return [other for other in self.slow.values()
                if other.function == cell.function and set(other.pins) == set(cell.pins)]


def arc_value(cell, in_pin, out_pin, slew, load, kinds=("cell_rise", "cell_fall")):
    arc = cell.arc(in_pin, out_pin) if cell else None
    if not arc:
        return None
    values = [arc[kind](slew, load) for kind in kinds if kind in arc]
    return sum(values) / len(values) if values else None


def delay(cell, in_pin, out_pin, slew, load):
    return arc_value(cell, in_pin, out_pin, slew, load)


def transition(cell, in_pin, out_pin, slew, load):
    return arc_value(cell, in_pin, out_pin, slew, load, ("rise_transition", "fall_transition"))


# planning

@dataclass
class Change:
    kind: str
    instance: str = ""
    master: str = ""
    pins: list = field(default_factory=list)
    name: str = ""
    x: float = 0.0
    y: float = 0.0
    note: str = ""
    gain: float = 0.0
    fast_gain: float = 0.0


class Planner:
    def __init__(self, report, library, round_number, barred=()):
        self.report = report
        self.barred = barred
        self.library = library
        self.round = round_number
        self.changes = []
        self.sized = {}
        self.unfixed = []
        self.slvt_room = math.floor(report.slvt_share * report.cells) - report.slvt
        self.names = 0

    def allowed(self, name):
        return not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.report.dont_use)

    def new_name(self, kind):
        self.names += 1
        return f"eco{self.round}_{kind}{self.names}_"

    def buffers(self, vts=("R", "L", "SL")):
        return sorted((cell for cell in self.library.slow.values()
                       if cell.function == "BUF" and cell.vt in vts and self.allowed(cell.name)
                       and cell.name in self.library.fast),
                      key=lambda cell: cell.area)

    def take_slvt(self, master, old_master=""):
        if master.endswith("_SL") and not old_master.endswith("_SL"):
            if self.slvt_room <= 0:
                return False
            self.slvt_room -= 1
        return True

    # where a hold cell can go: the capture pin, or where the capture cell is
    # dont_touch, the input of the last cell of the path that is free
    def hold_site(self, endpoint):
        if "/" not in endpoint.pin or "net_dont_touch" in endpoint.flags:
            return None
        if "dont_touch" not in endpoint.flags:
            return endpoint.pin, endpoint.other, endpoint.slew, endpoint.cap, endpoint.x, endpoint.y
        for stage in reversed(endpoint.stages):
            if stage.flags & {"dont_touch", "macro", "net_dont_touch", "launch"}:
                continue
            cell = self.library.fast.get(stage.master)
            if cell is None or stage.in_pin not in cell.pins:
                return None
            return (f"{stage.instance}/{stage.in_pin}", min(endpoint.other, stage.setup), stage.in_slew,
                    cell.pins[stage.in_pin]["capacitance"], stage.x, stage.y)
        return None

    # hold cells
    def plan_hold(self):
        target = self.report.targets["hold"]
        setup_target = self.report.targets["setup"]
        used = set()
        for endpoint in sorted(self.report.hold, key=lambda end: end.slack):
            need = target - endpoint.slack + HOLD_EXTRA
            if any(fnmatch.fnmatchcase(endpoint.start, pattern) for pattern in self.barred):
                self.unfixed.append(f"hold {endpoint.pin} {endpoint.slack:+.2f} ps: no hold cells from {endpoint.start}")
                continue
            site = self.hold_site(endpoint)
            if site is None:
                self.unfixed.append(f"hold {endpoint.pin} {endpoint.slack:+.2f} ps: no free pin on its path")
                continue
            pin, setup_slack, slew, cap, x, y = site
            if pin in used:
                continue
            room = setup_slack - setup_target
            best = None
            for cell in self.buffers():
                fast = self.library.fast[cell.name]
                in_cap = cell.pins["A"]["capacitance"]
                fast_slew = slew
                slow_slew = slew * 1.7
                hold_gain = 0.0
                setup_cost = 0.0
                for cells in range(1, MAX_HOLD_CELLS + 1):
                    load = (cap if cells == 1 else in_cap) + WIRE_CAP
                    hold_gain += delay(fast, "A", "Y", fast_slew, load)
                    setup_cost += delay(cell, "A", "Y", slow_slew, load)
                    fast_slew = transition(fast, "A", "Y", fast_slew, load)
                    slow_slew = transition(cell, "A", "Y", slow_slew, load)
                    if setup_cost > room:
                        break
                    met = hold_gain >= need
                    rank = (not met, cells if met else -hold_gain, cell.area, cell.vt == "SL", setup_cost)
                    if best is None or rank < best[0]:
                        best = (rank, cell, cells, hold_gain, setup_cost)
                    if met:
                        break
            if best is None or best[3] < MIN_GAIN:
                self.unfixed.append(f"hold {endpoint.pin} {endpoint.slack:+.2f} ps: setup room {room:.2f} ps at {pin}")
                continue
            rank, cell, cells, hold_gain, setup_cost = best
            used.add(pin)
            note = f"hold {endpoint.pin} {endpoint.slack:+.2f} ps gains {hold_gain:.1f} ps for {setup_cost:.1f} ps of setup"
            for _ in range(cells):
                if not self.take_slvt(cell.name):
                    break
                self.changes.append(Change("hold", master=cell.name, pins=[pin], name=self.new_name("hold"),
                                           x=x, y=y, note=note))
            if rank[0]:
                self.unfixed.append(f"hold {endpoint.pin} {endpoint.slack:+.2f} ps: partly, setup room {room:.2f} ps")

    # slew, capacitance and fanout limits
    def plan_limits(self):
        held = {pin for change in self.changes for pin in change.pins}
        for net in self.report.nets.values():
            kinds = {kind for kind, *_ in net.violations}
            if net.flags & {"clock", "dont_touch"}:
                self.unfixed.append(f"limits on {net.name}: {','.join(sorted(net.flags))} net")
                continue
            slew_limit = min([limit for kind, _, _, limit in net.violations if kind == "slew"]
                             or [self.library.default_slew.get("slow", math.inf)])
            fanout_limit = min([limit for kind, _, _, limit in net.violations if kind == "fanout"] or [math.inf])
            driver = self.library.slow.get(net.driver_master)
            if driver and "fanout" not in kinds and net.driver.split("/")[-1] in driver.pins \
                    and "dont_touch" not in net.flags and net.driver.rsplit("/", 1)[0] not in self.sized:
                out_pin = net.driver.rsplit("/", 1)[1]
                choice = None
                for cell in sorted(self.library.family(driver), key=lambda cell: cell.area):
                    if cell.drive <= driver.drive or not self.allowed(cell.name) or cell.vt != driver.vt:
                        continue
                    in_pin = next((pin for pin, _ in cell.arcs if _ == out_pin), None)
                    slew = transition(cell, in_pin, out_pin, net.driver_slew, net.cap) if in_pin else None
                    if slew is None:
                        continue
                    if cell.pins[out_pin]["max_capacitance"] >= 1.1 * net.cap and slew <= 0.9 * slew_limit:
                        choice = cell
                        break
                if choice:
                    instance = net.driver.rsplit("/", 1)[0]
                    self.sized[instance] = Change("size", instance=instance, master=choice.name,
                                                 note=f"limits on {net.name} ({','.join(sorted(kinds))})")
                    continue
            loads = [load for load in net.loads if load.pin not in held]
            if not loads:
                self.unfixed.append(f"limits on {net.name}: every load already takes a hold cell")
                continue
            loads.sort(key=lambda load: abs(load.x - net.x) + abs(load.y - net.y), reverse=True)
            wire = max(net.cap - sum(load.cap for load in net.loads), 0.0) / max(len(net.loads), 1)
            if fanout_limit < math.inf:
                size = max(int(fanout_limit), 1)
                groups = []
                while len(loads) + len(groups) > fanout_limit and loads:
                    groups.append(loads[:size])
                    loads = loads[size:]
            elif len(loads) == 1:
                groups = [loads]
            else:
                groups = [loads[:(len(loads) + 1) // 2]]
            for group in groups:
                cap = sum(load.cap for load in group) + wire * len(group)
                if len(group) == 1:
                    x = (group[0].x + net.x) / 2
                    y = (group[0].y + net.y) / 2
                else:
                    x = sum(load.x for load in group) / len(group)
                    y = sum(load.y for load in group) / len(group)
                choice = None
                for cell in self.buffers(("R",)):
                    slew = transition(cell, "A", "Y", 20.0, cap)
                    if cell.pins["Y"]["max_capacitance"] >= 1.2 * cap and slew <= 0.8 * slew_limit:
                        choice = cell
                        break
                if not choice:
                    self.unfixed.append(f"limits on {net.name}: no buffer drives {cap:.1f} fF")
                    continue
                self.changes.append(Change("buffer", master=choice.name, pins=[load.pin for load in group],
                                           name=self.new_name("buffer"), x=x, y=y,
                                           note=f"limits on {net.name} ({','.join(sorted(kinds))})"))

    # sizing and vt swaps on the paths that miss setup
    def candidates(self, stage, previous, following):
        cell = self.library.slow.get(stage.master)
        if cell is None or "macro" in stage.flags:
            return []
        # a dont_touch cell keeps its drive and footprint, so only its vt may
        # change, which leaves its pins and wires where they are
        vt_only = "dont_touch" in stage.flags
        model = delay(cell, stage.in_pin, stage.out_pin, stage.in_slew, stage.load)
        if not model or model <= 0:
            return []
        scale = min(max(stage.delay / model, 0.5), 2.0)
        fast = self.library.fast.get(stage.master)
        fast_model = delay(fast, stage.in_pin, stage.out_pin, stage.in_slew, stage.load) if fast else None
        fast_ratio = fast_model / model if fast_model else 0.6
        old_slew = transition(cell, stage.in_pin, stage.out_pin, stage.in_slew, stage.load)
        found = []
        for other in self.library.family(cell):
            if other.name == cell.name or not self.allowed(other.name):
                continue
            if other.drive < cell.drive or VT_SPEED[other.vt] < VT_SPEED[cell.vt]:
                continue
            if vt_only and (other.drive != cell.drive or other.function != cell.function
                            or abs(other.area - cell.area) > 1e-6):
                continue
            new = delay(other, stage.in_pin, stage.out_pin, stage.in_slew, stage.load)
            if new is None:
                continue
            gain = scale * (model - new)
            extra_cap = other.pins[stage.in_pin]["capacitance"] - cell.pins[stage.in_pin]["capacitance"]
            previous_cell = self.library.slow.get(previous.master) if previous else None
            if previous_cell and previous.out_pin in previous_cell.pins:
                before = delay(previous_cell, previous.in_pin, previous.out_pin, previous.in_slew, previous.load)
                after = delay(previous_cell, previous.in_pin, previous.out_pin, previous.in_slew,
                              previous.load + extra_cap)
                if before is not None and after is not None:
                    gain -= after - before
                # the wire into the pin slows by its resistance times the added
                # load. its resistance is taken as twice its delay over the
                # net's load, as for a long wire
                if previous.load > 0:
                    gain -= 2.0 * stage.wire * extra_cap / previous.load
            else:
                gain -= PORT_DRIVE * max(extra_cap, 0.0)
            following_cell = self.library.slow.get(following.master) if following else None
            new_slew = transition(other, stage.in_pin, stage.out_pin, stage.in_slew, stage.load)
            if following_cell and old_slew is not None and new_slew is not None:
                slew = max(following.in_slew + new_slew - old_slew, 1.0)
                before = delay(following_cell, following.in_pin, following.out_pin, following.in_slew, following.load)
                after = delay(following_cell, following.in_pin, following.out_pin, slew, following.load)
                if before is not None and after is not None:
                    gain += before - after
            if gain < MIN_GAIN:
                continue
            kind = "vt" if other.drive == cell.drive and other.function == cell.function \
                and abs(other.area - cell.area) < 1e-6 else "size"
            # a resized cell's nets are routed again, and on the top's long
            # chains the new wires took back gains under 2 ps
            if kind == "size" and gain < MIN_SIZE_GAIN:
                continue
            cost = max(other.area - cell.area, 0.0) + (0.02 if other.vt == "SL" else 0.001)
            found.append((gain / cost, gain, gain * fast_ratio, kind, other))
        return sorted(found, key=lambda option: (-option[0], -option[1]))

    def plan_setup(self):
        target = self.report.targets["setup"]
        hold_target = self.report.targets["hold"]
        for endpoint in sorted(self.report.setup, key=lambda end: end.slack):
            need = target - endpoint.slack
            stages = endpoint.stages
            got = sum(self.sized[stage.instance].gain for stage in stages if stage.instance in self.sized)
            fast_used = sum(self.sized[stage.instance].fast_gain for stage in stages if stage.instance in self.sized)
            hold_room = endpoint.other - hold_target
            options = []
            for position, stage in enumerate(stages):
                if stage.instance in self.sized:
                    continue
                previous = stages[position - 1] if position > 0 else None
                following = stages[position + 1] if position + 1 < len(stages) else None
                for option in self.candidates(stage, previous, following)[:3]:
                    options.append((option, stage))
            options.sort(key=lambda entry: (-entry[0][0], -entry[0][1]))
            for (ratio, gain, fast_gain, kind, cell), stage in options:
                if got >= need:
                    break
                if stage.instance in self.sized or fast_used + fast_gain > hold_room \
                        or fast_gain > stage.hold - hold_target:
                    continue
                if not self.take_slvt(cell.name, stage.master):
                    continue
                self.sized[stage.instance] = Change(kind, instance=stage.instance, master=cell.name,
                                                    note=f"setup {endpoint.pin} {endpoint.slack:+.2f} ps "
                                                         f"gains {gain:.1f} ps", gain=gain, fast_gain=fast_gain)
                got += gain
                fast_used += fast_gain
            if got < need:
                self.unfixed.append(f"setup {endpoint.pin} {endpoint.slack:+.2f} ps: "
                                    f"{got:.1f} of {need:.1f} ps found")

    def plan(self):
        self.plan_hold()
        self.plan_limits()
        self.plan_setup()
        return list(self.sized.values()) + self.changes


def write_changes(changes, path):
    lines = ["kind,instance,master,pins,name,x_um,y_um,note"]
    for change in changes:
        fields = [change.kind, change.instance, change.master, " ".join(change.pins), change.name,
                  f"{change.x:.3f}", f"{change.y:.3f}", change.note]
        if any("," in value for value in fields):
            sys.exit(f"eco changes: a comma in {fields}")
        lines.append(",".join(fields))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--round", type=int, default=1)
    parser.add_argument("--no-hold-cells-from", action="append", default=[], metavar="PATTERN",
                        help="start points whose hold paths take no hold cells")
    args = parser.parse_args()

    try:
        report = read_report(args.report)
    except ReportError as error:
        sys.exit(f"eco changes: {error}")

    functions = {"BUF"}
    for endpoint in report.setup:
        for stage in endpoint.stages:
            parts = CELL_NAME.match(stage.master)
            if parts:
                functions.add(parts["function"])
    for net in report.nets.values():
        parts = CELL_NAME.match(net.driver_master)
        if parts:
            functions.add(parts["function"])
    library = Library(report, functions)

    planner = Planner(report, library, args.round, args.no_hold_cells_from)
    changes = planner.plan()
    write_changes(changes, args.out)
    kinds = {}
    for change in changes:
        kinds[change.kind] = kinds.get(change.kind, 0) + 1
    listed = ", ".join(f"{kinds.get(kind, 0)} {kind}" for kind in ("size", "vt", "hold", "buffer"))
    print(f"eco changes: {len(changes)} changes ({listed}), SLVT room left {planner.slvt_room}")
    for line in planner.unfixed:
        print(f"eco changes: not fixed: {line}")


if __name__ == "__main__":
    main()

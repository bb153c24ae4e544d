#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
LIB_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SRAM = "fakeregfile_64x64"

# the fraction of standard cells that may be SLVT after repair
SLVT_MAX_SHARE = 0.28

DONT_USE = [
    ("*x1p*_ASAP7*", "platform default, weak drive fractions"),
    ("*xp*_ASAP7*", "platform default, sub-unit drives"),
    ("SDF*", "scan flops are placed by the scan swap only"),
    ("ICG*", "clock gates are instantiated by the RTL only"),
    ("DFFHQx4*", "no scan flop with a Q output exists for it"),
    ("DFFLQx4*", "no scan flop with a Q output exists for it"),
    ("DFFLQN*", "falling-edge flop, the design is rising-edge only"),
    ("DFFASRHQNx1*", "asynchronous set and reset, no scan equivalent"),
    ("DHL*", "latches are not used outside lock-up cells"),
    ("DLL*", "latches are not used outside lock-up cells"),
]

# M1 holds the cell pins and rails, so signal routing starts on M2
LAYERS = {
    "tracker_part": {
        "signal_min": "M2",
        "signal_max": "M6",
        "supply_pins": ["M6"],
        "supply_layers": ["M1", "M2", "M5", "M6"],
        "pin_horizontal": "M4",
        "pin_vertical": "M5",
    },
    "tracker": {
        "signal_min": "M2",
        "signal_max": "M7",
        "supply_pins": ["M9"],
        "supply_layers": ["M1", "M2", "M5", "M6", "M7", "M8", "M9"],
        "pin_horizontal": "M4",
        "pin_vertical": "M5",
    },
}


def unpack(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as src, open(target, "wb") as dst:
        shutil.copyfileobj(src, dst)


def cell_names(lib_path):
    pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)")
    with open(lib_path) as handle:
        return [m.group(1) for m in map(pattern.match, handle) if m]


def zero_clock_energy(source, target):
    # rclk and wclk carry a 1.345 pJ placeholder per edge; the macro's power is
    # counted as a fixed figure per instance instead
    text = source.read_text()
    out = []
    pin = None
    changed = 0
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*(\w+)\s*\)", line)
        if match:
            pin = match.group(1)
        if pin in ("rclk", "wclk") and re.match(r"\s*values\s*\(", line):
            new = re.sub(r"\d+\.\d+", "0.0", line)
            changed += new != line
            line = new
        out.append(line)
    if changed != 4:
        sys.exit(f"tech_setup: expected 4 clock energy tables in {source}, found {changed}")
    target.write_text("".join(out))


def write_tcl(path, values):
    with open(path, "w") as handle:
        for name, value in values.items():
            if isinstance(value, (list, tuple)):
                handle.write(f"set {name} [list {' '.join(str(v) for v in value)}]\n")
            else:
                handle.write(f"set {name} {value}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    libs = {}
    vt_cells = {vt: [] for vt in VT_SUFFIX}
    for corner, code in CORNERS.items():
        folder = out / "lib" / corner
        folder.mkdir(parents=True, exist_ok=True)
        libs[corner] = []
        for vt in VT_SUFFIX:
            for group, stamp in LIB_GROUPS.items():
                name = f"asap7sc7p5t_{group}_{vt}_{code}_nldm_{stamp}.lib"
                source = LIB_DIR / (name + ".gz")
                if not source.exists():
                    source = LIB_DIR / name
                target = folder / name
                unpack(source, target)
                libs[corner].append(str(target))
                if corner == "slow":
                    vt_cells[vt] += cell_names(target)

    sram_lib = out / f"{SRAM}.lib"
    zero_clock_energy(LIB_DIR / f"{SRAM}.lib", sram_lib)

    lefs = [str(LEF_DIR / "asap7_tech_1x_201209.lef")]
    lefs += [str(LEF_DIR / f"asap7sc7p5t_28_{s}_1x_220121a.lef") for s in VT_SUFFIX.values()]
    lefs.append(str(LEF_DIR / f"{SRAM}.lef"))

    (out / "dont_use.txt").write_text(
        "".join(f"{pattern}\t{reason}\n" for pattern, reason in DONT_USE))
    (out / "vt.json").write_text(json.dumps(
        {"slvt_max_share": SLVT_MAX_SHARE, "cells": vt_cells}, indent=1) + "\n")
    (out / "layers.json").write_text(json.dumps(LAYERS, indent=1) + "\n")

    write_tcl(out / "tech.tcl", {
        "tech_lefs": lefs,
        "tech_slow_libs": libs["slow"] + [str(sram_lib)],
        "tech_fast_libs": libs["fast"] + [str(sram_lib)],
        "tech_typical_libs": libs["typical"] + [str(sram_lib)],
        "tech_dont_use": [p for p, _ in DONT_USE],
        "tech_sram": SRAM,
        "tech_slvt_max_share": SLVT_MAX_SHARE,
        "tech_rc": str(PLATFORM / "setRC.tcl"),
        "tech_tracks": str(PLATFORM / "openRoad" / "make_tracks.tcl"),
        "tech_site": "asap7sc7p5t",
        "tech_tap": "TAPCELL_ASAP7_75t_R",
        "tech_tie_low": "TIELOx1_ASAP7_75t_R",
    })
    for level, layer in LAYERS.items():
        write_tcl(out / f"{level}.layers.tcl", {f"layer_{k}": v for k, v in layer.items()})

    (out / "lefs.txt").write_text("".join(f"{lef}\n" for lef in lefs))
    with open(out / "synth_libs.txt", "w") as handle:
        handle.write("".join(f"{lib}\n" for lib in libs["slow"] + [str(sram_lib)]))


if __name__ == "__main__":
    main()

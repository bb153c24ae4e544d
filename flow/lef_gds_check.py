#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}: more than one macro")
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and pin is not None and not in_obs:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    if origin != (0.0, 0.0):
        raise ValueError(f"{path}: origin {origin} is not at 0 0")
    return macro, size, pins


def read_layer_map(lyt):
    text = Path(lyt).read_text()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise ValueError(f"{lyt}: no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        layers[name] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--lyt", required=True, type=Path, help="technology with the LEF/DEF layer map")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    faults = []
    try:
        macro, size, pins = read_lef(args.lef)
        layer_map = read_layer_map(args.lyt)
        layout = db.Layout()
        layout.read(str(args.gds))
        cell = layout.cell(macro)
        if cell is None:
            raise ValueError(f"{args.gds}: no cell {macro}")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"lef check: {error}", file=sys.stderr)
        return 1
    if not pins:
        print(f"lef check: {args.lef} has no pins", file=sys.stderr)
        return 1

    # outline
    dbu = layout.dbu
    die_layer = layer_map.get("DIEAREA")
    die = None
    if die_layer:
        index = layout.find_layer(*die_layer)
        if index is not None:
            boxes = [shape.bbox() for shape in cell.shapes(index).each()]
            if len(boxes) == 1:
                die = boxes[0]
    if die is None:
        faults.append(f"outline: no single box on the die area layer {die_layer}")
    else:
        want = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
        if die != want:
            faults.append(f"outline: GDS {die.to_dtype(dbu)}, LEF 0 0 {size[0]} {size[1]}")
        if not cell.bbox().inside(die):
            faults.append(f"outline: layout {cell.bbox().to_dtype(dbu)} reaches outside the die")

    # pin shapes and labels of the GDS, by LEF layer name
    def units(box):
        return tuple(round(value / dbu) for value in box)

    gds_boxes = {}
    gds_labels = defaultdict(list)
    for name, (layer, datatype) in layer_map.items():
        if not name.endswith(".PIN"):
            continue
        metal = name[:-len(".PIN")]
        index = layout.find_layer(layer, datatype)
        boxes = set()
        if index is not None:
            for shape in cell.shapes(index).each():
                if not shape.is_box():
                    faults.append(f"{metal}: pin shape {shape} is not a rectangle")
                    continue
                box = shape.box
                boxes.add((box.left, box.bottom, box.right, box.top))
        gds_boxes[metal] = boxes
        label_layer = layer_map.get(f"{metal}.LABEL")
        if label_layer is None:
            continue
        index = layout.find_layer(*label_layer)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                gds_labels[shape.text_string].append((metal, point.x, point.y))

    # every LEF pin shape has its GDS pin shape, and every label sits on a
    # shape of its own pin
    claimed = defaultdict(set)
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            faults.append(f"{name}: no shape in the LEF")
            continue
        lef_boxes = set()
        for metal, rectangle in pin["shapes"]:
            box = units(rectangle)
            lef_boxes.add((metal, box))
            if box not in gds_boxes.get(metal, set()):
                faults.append(f"{name}: LEF shape on {metal} at {rectangle} has no pin shape in the GDS")
            claimed[metal].add(box)
        labels = gds_labels.get(name, [])
        if not labels:
            faults.append(f"{name}: no label in the GDS")
        for metal, x, y in labels:
            if not any(m == metal and b[0] <= x <= b[2] and b[1] <= y <= b[3] for m, b in lef_boxes):
                faults.append(f"{name}: GDS label on {metal} at {x * dbu:.3f} {y * dbu:.3f} lies off the pin's LEF shapes")
    for name in sorted(set(gds_labels) - set(pins)):
        faults.append(f"{name}: labelled in the GDS, no pin in the LEF")
    for metal, boxes in sorted(gds_boxes.items()):
        for box in sorted(boxes - claimed[metal]):
            faults.append(f"{metal}: GDS pin shape at {tuple(v * dbu for v in box)} belongs to no LEF pin")

    signal = sum(pin["use"] == "SIGNAL" for pin in pins.values())
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    lines = [f"{macro}: {size[0]} x {size[1]} um, {len(pins)} pins ({signal} signal), {shapes} pin shapes"]
    lines += [f"FAIL {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    print("\n".join(lines[:21]))
    if faults:
        print(f"lef check: {len(faults)} faults, {args.lef} against {args.gds} FAILED")
        return 1
    print(f"lef check: {args.lef} matches {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Abstract LEF obstructions

import re
import sys

import klayout.db as kdb

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
DBU = 1000


def to_dbu(value):
    return int(round(float(value) * DBU))


def read_shapes(path):
    die = None
    spacing = {}
    pins = []
    with open(path) as shapes:
        for line in shapes:
            fields = line.split()
            if fields[0] == "die":
                die = [to_dbu(value) for value in fields[1:5]]
            elif fields[0] == "spacing":
                spacing[fields[1]] = to_dbu(fields[2])
            elif fields[0] == "pin":
                name, use, layer = fields[1:4]
                pins.append((name, use, layer, [to_dbu(value) for value in fields[4:8]]))
            else:
                sys.exit(f"abstract_lef: unreadable line in {path}: {line.strip()}")
    if die is None:
        sys.exit(f"abstract_lef: no die in {path}")
    return die, spacing, pins


def obstruction(die, keep_out):
    region = kdb.Region(kdb.Box(*die))
    region -= keep_out
    rectangles = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            box = piece.bbox()
            if kdb.Polygon(box).area() != piece.area():
                sys.exit("abstract_lef: a piece of the obstruction is not a rectangle")
            rectangles.append(box)
    return sorted(rectangles, key=lambda box: (box.bottom, box.left))


def main(abstract_path, shapes_path, lef_path):
    die, spacing, pins = read_shapes(shapes_path)

    # Keep each pin and its spacing free on its layer: signal pins on Metal1 to Metal5,
    # supply pins on TopMetal1. Everything else on those layers is blocked.
    keep_out = {layer: kdb.Region() for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]}
    for name, use, layer, box in pins:
        supply = use in ("POWER", "GROUND")
        if supply != (layer == SUPPLY_LAYER) or layer not in keep_out:
            sys.exit(f"abstract_lef: pin {name} ({use}) on {layer} is on no layer that the abstract allows it")
        keep_out[layer].insert(kdb.Box(*box).enlarged(spacing[layer], spacing[layer]))

    lines = ["  OBS"]
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        lines.append(f"    LAYER {layer} ;")
        for box in obstruction(die, keep_out[layer]):
            lines.append(f"      RECT {box.left / DBU:g} {box.bottom / DBU:g} {box.right / DBU:g} {box.top / DBU:g} ;")
    lines.append("  END")

    # Replace the abstract's own obstructions, which cover the pins, with these.
    with open(abstract_path) as abstract:
        text = abstract.read()
    text, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"abstract_lef: found {count} obstruction sections in {abstract_path}, expected one")
    if "TopMetal2" in text:
        sys.exit("abstract_lef: the abstract has a shape on TopMetal2")
    with open(lef_path, "w") as lef:
        lef.write(text)
    print(f"abstract_lef: {lef_path} written, {len(pins)} pin shapes kept free")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: abstract_lef.py ABSTRACT_LEF PIN_SHAPES OUTPUT_LEF")
    main(*sys.argv[1:])

#!/usr/bin/env python3
"""Per-layer comparison of two GDS files."""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    with open(lyp) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def top_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        found = set()
        for shape in cell.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                found.add(("polygon", str(shape.polygon)))
            elif shape.is_text():
                found.add(("text", shape.text_string, str(shape.text_trans)))
            else:
                found.add(("other", str(shape)))
        if found:
            shapes[key] = found
    return shapes


def instance_layers(layout, cell_index):
    layers = set()
    cell = layout.cell(cell_index)
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def instances(layout, cell):
    placed = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.trans), instance.na, instance.nb, str(instance.a), str(instance.b))
        placed[key] = placed.get(key, 0) + 1
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="cnp")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    names = layer_names(args.lyp)
    if not names:
        sys.exit(f"gds_layer_diff: FAIL no layer names in {args.lyp}")
    layouts = []
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            sys.exit(f"gds_layer_diff: FAIL cannot read {path}")
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(args.top)
        if cell is None:
            sys.exit(f"gds_layer_diff: FAIL {path} has no cell {args.top}")
        print(f"gds_layer_diff: read {path}, {layout.cells()} cells")
        layouts.append((layout, cell))

    # compare the top cell's own shapes layer by layer
    (layout_a, cell_a), (layout_b, cell_b) = layouts
    shapes_a = top_shapes(layout_a, cell_a)
    shapes_b = top_shapes(layout_b, cell_b)
    changes = {}
    for key in set(shapes_a) | set(shapes_b):
        before = shapes_a.get(key, set())
        after = shapes_b.get(key, set())
        changes[key] = [len(after - before), len(before - after), len(before)]

    # compare placed subcells, whose layers count as changed when one is added or removed
    placed_a = instances(layout_a, cell_a)
    placed_b = instances(layout_b, cell_b)
    moved = {}
    for key in set(placed_a) | set(placed_b):
        difference = placed_b.get(key, 0) - placed_a.get(key, 0)
        if difference:
            moved[key[0]] = moved.get(key[0], [0, 0])
            moved[key[0]][0 if difference > 0 else 1] += abs(difference)
    for name, (added, removed) in sorted(moved.items()):
        layout = layout_b if layout_b.cell(name) is not None else layout_a
        for key in instance_layers(layout, layout.cell(name).cell_index()):
            entry = changes.setdefault(key, [0, 0, len(shapes_a.get(key, ()))])
            entry[0] += added
            entry[1] += removed
        print(f"gds_layer_diff: subcell {name}: {added} placed, {removed} taken out")
    unknown = [key for key in changes if key not in names]
    if unknown:
        sys.exit(f"gds_layer_diff: FAIL layers without a name in the kit's table: {sorted(unknown)}")

    # report every layer drawn in either file
    every = set(changes)
    for layout, cell in layouts:
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                every.add((info.layer, info.datatype))
    changed = []
    print(f"{'layer':24} {'GDS':>7} {'added':>8} {'removed':>8}  state")
    for key in sorted(every, key=lambda item: (names.get(item, ""), item)):
        added, removed, _ = changes.get(key, [0, 0, 0])
        state = "changed" if added or removed else "unchanged"
        if state == "changed":
            changed.append(names.get(key, str(key)))
        print(f"{names.get(key, '?'):24} {key[0]:>3}/{key[1]:<3} {added:>8} {removed:>8}  {state}")
    print(f"gds_layer_diff: {len(changed)} layers changed: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()

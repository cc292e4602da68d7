#!/usr/bin/env python3
# ============================================================================
# mask_diff.py  Masks that differ between two GDS files of one block
# ============================================================================
"""Usage: mask_diff.py BEFORE.gds AFTER.gds --layers LAYER_PROPERTIES --top CELL

Counts, layer by layer, the shapes that only one layout has: the top cell's
own shapes and the shapes that its instances place, cell by cell. A layer
with no such shape has the same mask in both."""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(path):
    """Layer names of the kit's layer properties file, by GDS layer."""
    names = {}
    name = None
    for line in open(path):
        found = re.search(r"<name>(.*)</name>", line)
        if found:
            name = found.group(1)
        found = re.search(r"<source>(\d+)/(\d+)", line)
        if found and name:
            names.setdefault((int(found.group(1)), int(found.group(2))), name)
            name = None
    return names


def contents(layout, top):
    """Top cell's shapes by layer, and its instances by cell and place."""
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            shapes[(info.layer, info.datatype)][str(shape)] += 1
    instances = collections.Counter()
    for instance in top.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.trans))] += 1
    return shapes, instances


def cell_layers(layout, name):
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"mask_diff: {path} has no cell {args.top}")
        layouts.append((layout, contents(layout, top)))
    (before, (before_shapes, before_instances)), (after, (after_shapes, after_instances)) = layouts

    changed = collections.Counter()
    for layer in set(before_shapes) | set(after_shapes):
        difference = (before_shapes[layer] - after_shapes[layer]) + (after_shapes[layer] - before_shapes[layer])
        changed[layer] += sum(difference.values())
    moved = (before_instances - after_instances) + (after_instances - before_instances)
    for (name, _), count in moved.items():
        source = after if after.cell(name) is not None else before
        for layer in cell_layers(source, name):
            changed[layer] += count

    names = layer_names(args.layers)
    print(f"# Masks of {args.after} against {args.before}, written by scripts/mask_diff.py")
    print()
    print(f"{'Layer':20} {'GDS':>9}  Shapes or placed cells that differ")
    every = set(before_shapes) | set(after_shapes) | set(changed)
    for layout in (before, after):
        every |= {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    for layer in sorted(every):
        name = names.get(layer, "?")
        print(f"{name:20} {layer[0]:>5}/{layer[1]:<3}  {changed[layer]}")
    cells = sorted({name for name, _ in moved if not name.startswith("VIA")})
    print()
    print(f"FIGURE masks_changed {sum(1 for count in changed.values() if count)}")
    print(f"FIGURE cells_placed_differently {len(cells)}")
    for name in cells:
        print(f"mask_diff: cell {name} is placed differently")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# pin_order.py  Pin edges and order of an abstract against a reference
# ============================================================================
"""Usage: pin_order.py LEF REFERENCE_LEF

Lists every pin of the abstract LEF with its edge, layer and centre, and
fails unless each edge holds the same pins in the same order as in the
reference abstract (west and east from south to north, south and north from
west to east)."""

import re
import sys


def read(name):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(name) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and line.startswith("  PIN"):
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT" and pin not in pins:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2, x0, y0, x1, y1)
    if size is None or not pins:
        sys.exit(f"pin_order: no SIZE or no pin in {name}")
    return size, pins


def edge(size, pin):
    _, _, _, x0, y0, x1, y1 = pin
    width, height = size
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def order(size, pins):
    edges = {}
    for name, pin in pins.items():
        side = edge(size, pin)
        along = pin[2] if side in ("west", "east") else pin[1]
        edges.setdefault(side, []).append((along, name))
    return {side: [name for _, name in sorted(found)] for side, found in edges.items()}


def main():
    size, pins = read(sys.argv[1])
    reference_size, reference_pins = read(sys.argv[2])

    print(f"{'Pin':20} {'Edge':6} {'Layer':7} {'x um':>9} {'y um':>9}")
    for name, pin in sorted(pins.items(), key=lambda item: (edge(size, item[1]), item[1][1], item[1][2])):
        print(f"{name:20} {edge(size, pin):6} {pin[0]:7} {pin[1]:9.2f} {pin[2]:9.2f}")

    failed = []
    if set(pins) != set(reference_pins):
        failed.append(f"pins differ: {sorted(set(pins) ^ set(reference_pins))[:5]}")
    ours = order(size, pins)
    theirs = order(reference_size, reference_pins)
    for side in sorted(set(ours) | set(theirs)):
        if ours.get(side, []) != theirs.get(side, []):
            moved = [name for name in ours.get(side, []) if name not in theirs.get(side, [])]
            failed.append(f"{side} edge differs from the reference"
                          + (f": {', '.join(moved[:5])} not on it there" if moved else ": order changed"))
    for side in sorted(ours):
        print(f"FIGURE pins_{side} {len(ours[side])}")
    for text in failed:
        print(f"pin_order: FAIL {text}")
    if failed:
        sys.exit(1)
    print(f"pin_order: PASS, {len(pins)} pins on the edges and in the order of {sys.argv[2]}")


if __name__ == "__main__":
    main()

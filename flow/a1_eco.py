#!/usr/bin/env python3
# ============================================================================
# a1_eco.py  Metal-only change of a routed DEF from a change list
# ============================================================================
"""Usage:
  a1_eco.py prepare --def RELEASED.def --changes LIST --lef FILE... --out DIR
  a1_eco.py splice  --out DIR

prepare writes DIR/patched.def (the released DEF with the pins of the change
list moved and the wiring cut at each moved pin), DIR/scratch.def (every
other net held as special wiring, and each new branch as a net of its own
with a pin at its tap) and DIR/branches.json. splice reads DIR/routed.def,
the scratch layout after the router, and writes DIR/final.def with the
branches' wiring added to their nets."""

import argparse
import json
import re
import sys
from collections import defaultdict

CUT_LAYERS    = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
BRANCH_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
TAP_LAYERS    = {"Metal2", "Metal3", "Metal4"}

# Gap cut into a held wire at a tap, and the tap pin in its middle, in DEF
# units. The gap leaves room for a via and its spacing on either side.
TAP_GAP = 1600

# A net that is cut and also tapped loses only the wiring within this
# distance of the cut pin, so that its tap stays on wiring that it keeps.
CUT_RADIUS = 4000
TAP_PIN = 400


def fail(message):
    sys.exit(f"a1_eco: {message}")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def transform(rect, orient, origin, size):
    x, y = origin
    width, height = size
    points = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        if orient == "N":
            points.append((x + px, y + py))
        elif orient == "S":
            points.append((x + width - px, y + height - py))
        elif orient == "FN":
            points.append((x + width - px, y + py))
        elif orient == "FS":
            points.append((x + px, y + height - py))
        elif orient == "W":
            points.append((x + height - py, y + px))
        elif orient == "E":
            points.append((x + py, y + width - px))
        elif orient == "FW":
            points.append((x + py, y + px))
        elif orient == "FE":
            points.append((x + height - py, y + width - px))
        else:
            fail(f"unknown orientation {orient}")
    (x1, y1), (x2, y2) = points
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Lef:
    def __init__(self):
        self.widths = {}
        self.vias = {}
        self.macros = {}

    def read(self, path, dbu):
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words:
                index += 1
                continue
            key = words[0].upper()
            if key == "PROPERTYDEFINITIONS":
                while lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif key == "LAYER" and len(words) == 2:
                name = words[1]
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["WIDTH"] and name not in self.widths:
                        self.widths[name] = round(float(inner[1]) * dbu)
                    index += 1
            elif key == "VIA":
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"]:
                        values = [round(float(value) * dbu) for value in inner[1:5]]
                        shapes.append((layer, tuple(values)))
                    index += 1
                self.vias[name] = shapes
            elif key == "MACRO":
                name = words[1]
                size = None
                pins = defaultdict(list)
                pin = None
                layer = None
                depth_obs = False
                index += 1
                while lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        size = (round(float(inner[1]) * dbu), round(float(inner[3]) * dbu))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        depth_obs = False
                    elif inner[:1] == ["OBS"]:
                        depth_obs = True
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin and not depth_obs:
                        values = [round(float(value) * dbu) for value in inner[1:5]]
                        pins[pin].append((layer, tuple(values)))
                    elif inner[:1] == ["POLYGON"] and pin and not depth_obs:
                        values = [round(float(value) * dbu) for value in inner[1:]]
                        xs, ys = values[0::2], values[1::2]
                        pins[pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    elif inner[:2] == ["END", pin]:
                        pin = None
                    index += 1
                self.macros[name] = (size, dict(pins))
            index += 1


# ----------------------------------------------------------------------------
# DEF wiring
# ----------------------------------------------------------------------------
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class Statement:
    """One ROUTED or NEW element of a regular net's wiring."""

    def __init__(self, text, lef, vias):
        self.text = text.strip()
        tokens = self.text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = tokens[0]
        self.shapes = []
        self.vias = []
        position = 1
        while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            position += 2 if tokens[position] != "TAPER" else 1
        points = []
        previous = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                previous = (x, y)
                position = end + 1
            elif token == "RECT":
                end = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:end])
                x, y = previous
                self.shapes.append((self.layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                position = end + 1
            elif token == "VIRTUAL":
                fail(f"virtual wiring is not handled: {self.text}")
            else:
                if token in vias:
                    shapes = vias[token]
                elif token in lef.vias:
                    shapes = lef.vias[token]
                else:
                    fail(f"unknown via {token} in: {self.text}")
                x, y = previous
                self.vias.append((token, x, y, len(self.shapes), len(self.shapes) + len(shapes)))
                for layer, rect in shapes:
                    self.shapes.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
                position += 1
        width = lef.widths[self.layer]
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            begin = half if e1 is None else e1
            finish = half if e2 is None else e2
            if y1 == y2:
                low, high = (x1, begin), (x2, finish)
                if x1 > x2:
                    low, high = (x2, finish), (x1, begin)
                rect = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
            elif x1 == x2:
                low, high = (y1, begin), (y2, finish)
                if y1 > y2:
                    low, high = (y2, finish), (y1, begin)
                rect = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
            else:
                fail(f"diagonal wire in: {self.text}")
            self.shapes.append((self.layer, rect))
        self.segment = len(points) == 2 and not any(token in vias or token in lef.vias for token in tokens)

    def layers(self):
        return {layer for layer, _ in self.shapes}


def def_vias(lines, dbu):
    """Generated vias of the VIAS section, as cut arrays with enclosures."""
    vias = {}
    for line in lines:
        words = line.replace(";", " ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        fields = {}
        position = 2
        while position < len(words):
            if words[position] == "+":
                key = words[position + 1]
                values = []
                position += 2
                while position < len(words) and words[position] != "+":
                    values.append(words[position])
                    position += 1
                fields[key] = values
            else:
                position += 1
        if "CUTSIZE" not in fields:
            continue
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = [(bottom, (-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y)),
                  (top, (-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))]
        for row in range(rows):
            for column in range(columns):
                x = -width // 2 + column * (cut_x + space_x)
                y = -height // 2 + row * (cut_y + space_y)
                shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
        vias[name] = shapes
    return vias


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, lines):
        self.lines = lines
        self.changed = False
        text = " ".join(line.strip() for line in lines)
        if not text.endswith(";"):
            fail(f"net entry does not end: {lines[0]}")
        text = text[:-1]
        head, _, rest = text.partition(" + ")
        words = head.split()
        self.name = words[1]
        self.pins = [tuple(pair.split()) for pair in re.findall(r"\(\s*([^()]+?)\s*\)", head)]
        self.original = list(self.pins)
        self.properties = []
        self.statements = []
        if rest:
            parts = re.split(r"\s\+\s(?=[A-Z]+\s)", " + " + rest)
            for part in parts:
                part = part.strip()
                if part.startswith("+ "):
                    part = part[2:]
                if not part:
                    continue
                key = part.split()[0]
                if key == "ROUTED":
                    elements = re.split(r"\sNEW\s", " " + part[len("ROUTED"):] + " ")
                    self.statements.extend(element.strip() for element in elements if element.strip())
                elif key in ("FIXED", "COVER", "NOSHIELD"):
                    fail(f"net {self.name} has {key} wiring")
                else:
                    self.properties.append(part)

    def write(self):
        if not self.changed:
            return self.lines
        lines = [f"    - {self.name}"]
        line = "     "
        for pin in self.pins:
            item = f" ( {pin[0]} {pin[1]} )"
            if len(line) + len(item) > 180:
                lines.append(line)
                line = "     "
            line += item
        for item in self.properties:
            line += f" + {item}"
        lines.append(line)
        for position, statement in enumerate(self.statements):
            lines.append(("      + ROUTED " if position == 0 else "      NEW ") + statement)
        lines[-1] += " ;"
        return lines


class Design:
    def __init__(self, path):
        self.lines = open(path).read().splitlines()
        self.dbu = None
        self.sections = {}
        for position, line in enumerate(self.lines):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = int(words[3])
            elif words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                self.sections[words[0]] = [position, None]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in self.sections:
                self.sections[words[1]][1] = position
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                fail(f"{path} has no {name} section")
        self.vias = def_vias(self.section("VIAS"), self.dbu) if "VIAS" in self.sections else {}
        self.components = {}
        for line in self.section("COMPONENTS"):
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, (int(x), int(y)), orient)
        self.nets = []
        entry = []
        for line in self.section("NETS"):
            if line.lstrip().startswith("- ") and entry:
                fail(f"net entry without an end before: {line}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                self.nets.append(Net(entry))
                entry = []
        self.net_index = {net.name: net for net in self.nets}
        self.pin_net = {}
        for net in self.nets:
            for pin in net.pins:
                self.pin_net[pin] = net

    def section(self, name):
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def pin_shapes(self, lef, instance, pin):
        master, origin, orient = self.components[instance]
        if master not in lef.macros:
            fail(f"no LEF view of {master}")
        size, pins = lef.macros[master]
        if pin not in pins:
            fail(f"{master} has no pin {pin}")
        return [(layer, transform(rect, orient, origin, size)) for layer, rect in pins[pin]]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
def connected(design, lef, net, statements, extra=()):
    """The pins of a net that its wiring joins, in groups. Extra shapes count
    as pins."""
    nodes = [(layer, rect, ("pin", ("TAP", str(rect)))) for layer, rect in extra]
    for position, statement in enumerate(statements):
        for layer, rect in statement.shapes:
            nodes.append((layer, rect, ("wire", position)))
    for pin in net.pins:
        if pin[0] == "PIN":
            continue
        for layer, rect in design.pin_shapes(lef, *pin):
            nodes.append((layer, rect, ("pin", pin)))
    parent = list(range(len(nodes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[find(first)] = find(second)

    by_owner = defaultdict(list)
    for index, (_, _, owner) in enumerate(nodes):
        by_owner[owner].append(index)
    for members in by_owner.values():
        for other in members[1:]:
            join(members[0], other)
    by_layer = defaultdict(list)
    for index, (layer, rect, _) in enumerate(nodes):
        by_layer[layer].append(index)
    for layer, members in by_layer.items():
        members.sort(key=lambda index: nodes[index][1][0])
        for position, index in enumerate(members):
            rect = nodes[index][1]
            for other in members[position + 1:]:
                if nodes[other][1][0] > rect[2]:
                    break
                if overlap(rect, nodes[other][1]):
                    join(index, other)
    groups = defaultdict(set)
    for index, (_, _, owner) in enumerate(nodes):
        if owner[0] == "pin":
            groups[find(index)].add(owner[1])
    return list(groups.values())


# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
def read_changes(path):
    moves = []
    taps = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "cell":
            for item in words[2:]:
                pin, equals, net = item.partition("=")
                if not equals or not net:
                    fail(f"{path}:{number}: expected PIN=NET, got {item}")
                moves.append((words[1], pin, net, number))
        elif kind == "pin" and len(words) == 4:
            moves.append((words[1], words[2], words[3], number))
        elif kind == "tap" and len(words) == 5:
            taps[words[1]] = (words[2], int(round(float(words[3]) * 1000)), int(round(float(words[4]) * 1000)), number)
        elif kind == "cut" and len(words) == 3:
            pass
        else:
            fail(f"{path}:{number}: cannot read: {line.strip()}")
    return moves, taps


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# prepare
# ----------------------------------------------------------------------------
def prepare(args):
    design = Design(args.def_file)
    lef = Lef()
    for path in args.lef:
        lef.read(path, design.dbu)
    moves, taps = read_changes(args.changes)

    parsed = {}

    def statements_of(net):
        if net.name not in parsed:
            parsed[net.name] = [Statement(text, lef, design.vias) for text in net.statements]
        return parsed[net.name]

    # Pins that leave their nets, and cuts of those nets. A net that also
    # gains pins keeps its wiring up to its tap.
    gaining = {escape(target) for _, _, target, _ in moves} & set(design.net_index)
    new_nets = {}
    joined = defaultdict(list)
    cuts = []
    for instance, pin, target, number in moves:
        key = (escape(instance), pin)
        if key[0] not in design.components:
            fail(f"line {number}: no instance {instance}")
        design.pin_shapes(lef, *key)
        old = design.pin_net.get(key)
        target_name = escape(target)
        if old is not None and old.name == target_name:
            fail(f"line {number}: {instance}/{pin} is on {target} already")
        if old is not None:
            statements = statements_of(old)
            pin_rects = [rect for layer, rect in design.pin_shapes(lef, *key) if layer == "Metal1"]
            tap = taps.get(old.name.replace("\\", ""))
            anchor = tap[:3] if tap else None
            radius = CUT_RADIUS if old.name in gaining else None
            removed = prune_stub(design, lef, old, key, statements, anchor, radius)
            kept = [statement for statement in statements if statement not in removed]
            for statement in removed:
                if not statement.layers() <= CUT_LAYERS:
                    fail(f"line {number}: the cut of {old.name} at {instance}/{pin} would remove "
                         f"{' '.join(sorted(statement.layers() - CUT_LAYERS))}: {statement.text}")
            old.pins.remove(key)
            old.changed = True
            parsed[old.name] = kept
            old.statements = [statement.text for statement in kept]
            cuts.append((old.name, f"{instance}/{pin}", [statement.text for statement in removed]))
            del design.pin_net[key]
        if target_name in design.net_index:
            net = design.net_index[target_name]
        elif target_name in new_nets:
            net = new_nets[target_name]
        else:
            if not target.startswith("a1_"):
                fail(f"line {number}: new net {target} does not start with a1_")
            net = Net([f"    - {target_name} + USE SIGNAL ;"])
            net.changed = True
            new_nets[target_name] = net
        net.pins.append(key)
        net.changed = True
        design.pin_net[key] = net
        joined[net.name].append(key)

    # Every net that lost a pin keeps its other pins joined.
    for name, where, removed in cuts:
        net = design.net_index[name]
        kept = Net([f"    - {name} ;"])
        kept.pins = [pin for pin in net.original if pin in net.pins]
        groups = connected(design, lef, kept, statements_of(net))
        if len(groups) > 1:
            fail(f"the cut of {name} at {where} splits it: {groups}")

    # Branches: each existing net that gains pins is tapped, and each new net
    # is routed whole.
    branches = []
    proposals = []
    for name, pins in joined.items():
        if name in new_nets:
            branches.append({"name": name, "net": name, "pins": pins, "tap": None})
            continue
        net = design.net_index[name]
        if name.replace("\\", "") not in taps and name not in taps:
            proposals.append(propose_tap(design, lef, net, statements_of(net), pins))
            continue
        layer, x, y, number = taps.get(name.replace("\\", ""), taps.get(name))
        if layer not in TAP_LAYERS:
            fail(f"line {number}: tap of {name} on {layer}, not on {' '.join(sorted(TAP_LAYERS))}")
        hosts = [statement for statement in statements_of(net) if statement.segment and statement.layer == layer
                 and any(rect[0] < x < rect[2] and rect[1] < y < rect[3] for _, rect in statement.shapes)]
        if not hosts:
            fail(f"line {number}: {name} has no {layer} wire through ({x / 1000} {y / 1000})")
        gap = (x - TAP_GAP // 2, y - TAP_GAP // 2, x + TAP_GAP // 2, y + TAP_GAP // 2)
        if any(shape[0] == layer and overlap(shape[1], gap) for statement in statements_of(net)
               for _, _, _, first, last in statement.vias for shape in statement.shapes[first:last]):
            fail(f"line {number}: a via of {name} lies within {TAP_GAP / 1000} um of its tap")
        branches.append({"name": f"a1_branch_{len(branches)}", "net": name, "pins": pins,
                         "tap": [layer, x, y, hosts[0].text]})
    if proposals:
        for line in proposals:
            print(line)
        fail(f"{len(proposals)} tapped nets have no tap point in {args.changes}; proposals above")

    write_patched(design, new_nets, f"{args.out}/patched.def")
    write_scratch(design, lef, new_nets, branches, statements_of, f"{args.out}/scratch.def")
    with open(f"{args.out}/branches.json", "w") as file:
        json.dump({"branches": branches, "cuts": cuts, "new_nets": sorted(new_nets)}, file, indent=1)
    touched = {name for name, _, _ in cuts} | set(joined)
    print(f"a1_eco: {len(moves)} pins moved, {len(cuts)} cuts, {len(branches)} branches, "
          f"{len(new_nets)} new nets, {len(touched)} nets touched")
    for name, where, removed in cuts:
        print(f"cut   {name.replace(chr(92), '')} {where}: {len(removed)} shapes removed")
    for branch in branches:
        tap = branch["tap"]
        where = f"tap {tap[0]} ({tap[1] / 1000:.3f} {tap[2] / 1000:.3f})" if tap else "new net"
        pins = " ".join(f"{instance.replace(chr(92), '')}/{pin}" for instance, pin in branch["pins"])
        print(f"branch {branch['net'].replace(chr(92), '')}: {where} -> {pins}")


def prune_stub(design, lef, net, pin, statements, anchor, radius):
    """The wiring that only served a pin: the shapes on its Metal1, then each
    shape next to them that the other pins and the anchor (a tap of the same
    net) do without, back to a junction, a pin or Metal5. With a radius, only
    shapes within it of the pin go."""
    pin_shapes = design.pin_shapes(lef, *pin)
    pin_rects = [rect for layer, rect in pin_shapes if layer == "Metal1"]
    removed = [statement for statement in statements
               if any(layer == "Metal1" and overlap(rect, pin_rect)
                      for layer, rect in statement.shapes for pin_rect in pin_rects)]
    rest = Net([f"    - {net.name} ;"])
    rest.pins = [other for other in net.original if other != pin and other in net.pins]
    marker = Statement(f"{anchor[0]} ( {anchor[1]} {anchor[2]} ) RECT ( -1 -1 1 1 )", lef, {}) if anchor else None
    if radius is not None:
        box = (min(rect[0] for _, rect in pin_shapes) - radius, min(rect[1] for _, rect in pin_shapes) - radius,
               max(rect[2] for _, rect in pin_shapes) + radius, max(rect[3] for _, rect in pin_shapes) + radius)

    def touches(first, second):
        return any(a[0] == b[0] and overlap(a[1], b[1]) for a in first.shapes for b in second.shapes)

    def near(statement):
        return radius is None or all(box[0] <= rect[0] and rect[2] <= box[2] and box[1] <= rect[1] and rect[3] <= box[3]
                                     for _, rect in statement.shapes)

    changed = True
    while changed:
        changed = False
        for statement in statements:
            if statement in removed or not statement.layers() <= CUT_LAYERS or not near(statement):
                continue
            if not any(touches(statement, gone) for gone in removed):
                continue
            trial = [other for other in statements if other is not statement and other not in removed]
            if len(connected(design, lef, rest, trial, marker.shapes if marker else ())) <= 1:
                removed.append(statement)
                changed = True
    return removed


def propose_tap(design, lef, net, statements, pins):
    centres = []
    for pin in pins:
        shapes = design.pin_shapes(lef, *pin)
        rect = shapes[0][1]
        centres.append(((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2))
    cx = sum(x for x, _ in centres) // len(centres)
    cy = sum(y for _, y in centres) // len(centres)
    vias = [(layer, rect) for statement in statements if not statement.segment for layer, rect in statement.shapes]
    best = None
    for statement in statements:
        if not statement.segment or statement.layer not in TAP_LAYERS:
            continue
        rect = statement.shapes[0][1]
        horizontal = rect[2] - rect[0] > rect[3] - rect[1]
        low = (rect[0] if horizontal else rect[1]) + TAP_GAP // 2 + 300
        high = (rect[2] if horizontal else rect[3]) - TAP_GAP // 2 - 300
        if high < low:
            continue
        target = cx if horizontal else cy
        along = min(max(target, low), high)
        along -= along % 10
        x, y = (along, (rect[1] + rect[3]) // 2) if horizontal else ((rect[0] + rect[2]) // 2, along)
        gap = (x - TAP_GAP // 2, y - TAP_GAP // 2, x + TAP_GAP // 2, y + TAP_GAP // 2)
        if any(layer == statement.layer and overlap(gap, via) for layer, via in vias):
            continue
        distance = abs(x - cx) + abs(y - cy)
        if best is None or distance < best[0]:
            best = (distance, statement.layer, x, y)
    if best is None:
        fail(f"no wire of {net.name} on {' '.join(sorted(TAP_LAYERS))} can take a tap")
    distance, layer, x, y = best
    return f"tap {net.name.replace(chr(92), '')} {layer} {x / 1000:.3f} {y / 1000:.3f}   # {distance / 1000:.1f} um from the new pins"


def write_patched(design, new_nets, path):
    start, end = design.sections["NETS"]
    lines = design.lines[:start]
    lines.append(f"NETS {len(design.nets) + len(new_nets)} ;")
    for net in design.nets + [new_nets[name] for name in sorted(new_nets)]:
        lines.extend(net.write())
    lines.extend(design.lines[end:])
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def special_lines(name, rects, vias, pins, use):
    lines = [f"    - {name}" + "".join(f" ( {pin[0]} {pin[1]} )" for pin in pins)]
    for layer, rect in rects:
        # The reader takes no rectangle with both sides odd, so such a patch
        # grows by one manufacturing grid, which only widens an obstacle of
        # the scratch run.
        x2 = rect[2] + 5 if (rect[2] - rect[0]) % 2 and (rect[3] - rect[1]) % 2 else rect[2]
        lines.append(f"      + RECT {layer} ( {rect[0]} {rect[1]} ) ( {x2} {rect[3]} )")
    for position, (via, layer, x, y) in enumerate(vias):
        lines.append(("      + ROUTED " if position == 0 else "      NEW ") + f"{layer} 0 ( {x} {y} ) {via}")
    lines.append(f"      + USE {use} ;")
    return lines


def write_scratch(design, lef, new_nets, branches, statements_of, path):
    tapped = {branch["net"]: branch for branch in branches if branch["tap"]}
    routed = {branch["net"] for branch in branches if not branch["tap"]}
    start, end = design.sections["NETS"]
    special_start, special_end = design.sections["SPECIALNETS"]
    pins_start, pins_end = design.sections["PINS"]
    held = []
    count = 0
    for net in design.nets:
        if net.name in routed:
            continue
        shapes = []
        vias = []
        for statement in statements_of(net) if net.changed or net.name in tapped else \
                [Statement(text, lef, design.vias) for text in net.statements]:
            via_shapes = set()
            for via, x, y, first, last in statement.vias:
                vias.append((via, statement.layer, x, y))
                via_shapes.update(range(first, last))
            shapes.extend(shape for index, shape in enumerate(statement.shapes) if index not in via_shapes)
        if net.name in tapped:
            layer, x, y, _ = tapped[net.name]["tap"]
            gap = (x - TAP_GAP // 2, y - TAP_GAP // 2, x + TAP_GAP // 2, y + TAP_GAP // 2)
            kept = []
            for s_layer, rect in shapes:
                if s_layer != layer or not overlap(rect, gap):
                    kept.append((s_layer, rect))
                    continue
                if rect[2] - rect[0] > rect[3] - rect[1]:
                    if rect[0] < gap[0]:
                        kept.append((s_layer, (rect[0], rect[1], gap[0], rect[3])))
                    if rect[2] > gap[2]:
                        kept.append((s_layer, (gap[2], rect[1], rect[2], rect[3])))
                else:
                    if rect[1] < gap[1]:
                        kept.append((s_layer, (rect[0], rect[1], rect[2], gap[1])))
                    if rect[3] > gap[3]:
                        kept.append((s_layer, (rect[0], gap[3], rect[2], rect[3])))
            shapes = kept
        use = "CLOCK" if any(item.startswith("USE CLOCK") for item in net.properties) else "SIGNAL"
        branch_pins = set(tapped[net.name]["pins"]) if net.name in tapped else set()
        held_pins = [pin for pin in net.pins if pin[0] != "PIN" and pin not in branch_pins]
        held.extend(special_lines(net.name, shapes, vias, held_pins, use))
        count += 1
    routed_lines = []
    for branch in branches:
        net = new_nets.get(branch["net"]) or design.net_index[branch["net"]]
        pins = branch["pins"] if branch["tap"] else net.pins
        text = f"    - {branch['name']}" + "".join(f" ( {pin[0]} {pin[1]} )" for pin in pins)
        if branch["tap"]:
            text += f" ( PIN {branch['name']} )"
        routed_lines.append(text + " + USE SIGNAL ;")
    tap_pins = []
    for branch in branches:
        if not branch["tap"]:
            continue
        layer, x, y, host = branch["tap"]
        host_rect = Statement(host, lef, design.vias).shapes[0][1]
        horizontal = host_rect[2] - host_rect[0] > host_rect[3] - host_rect[1]
        half_width = (host_rect[3] - host_rect[1]) // 2 if horizontal else (host_rect[2] - host_rect[0]) // 2
        if horizontal:
            box = (-TAP_PIN // 2, -half_width, TAP_PIN // 2, half_width)
        else:
            box = (-half_width, -TAP_PIN // 2, half_width, TAP_PIN // 2)
        tap_pins.append(f"    - {branch['name']} + NET {branch['name']} + DIRECTION INPUT + USE SIGNAL"
                        f" + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) + FIXED ( {x} {y} ) N ;")
    pins_header = design.lines[pins_start].split()
    special_header = design.lines[special_start].split()
    lines = design.lines[:pins_start]
    lines.append(f"PINS {int(pins_header[1]) + len(tap_pins)} ;")
    lines.extend(design.lines[pins_start + 1:pins_end])
    lines.extend(tap_pins)
    lines.extend(design.lines[pins_end:special_start])
    lines.append(f"SPECIALNETS {int(special_header[1]) + count} ;")
    lines.extend(design.lines[special_start + 1:special_end])
    lines.extend(held)
    lines.extend(design.lines[special_end:start])
    lines.append(f"NETS {len(routed_lines)} ;")
    lines.extend(routed_lines)
    lines.extend(design.lines[end:])
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# splice
# ----------------------------------------------------------------------------
def splice(args):
    plan = json.load(open(f"{args.out}/branches.json"))
    patched = Design(f"{args.out}/patched.def")
    routed = Design(f"{args.out}/routed.def")
    lef = Lef()
    for path in args.lef:
        lef.read(path, patched.dbu)

    # Vias that the router made for the branches join the VIAS section.
    extra_vias = []
    if "VIAS" in routed.sections:
        known = set(patched.vias)
        for line in routed.section("VIAS"):
            words = line.split()
            if words[:1] == ["-"] and words[1] not in known and words[1] not in lef.vias:
                extra_vias.append(words[1])
    if extra_vias:
        fail(f"the router made vias of its own, not handled: {' '.join(extra_vias)}")

    added = {}
    for branch in plan["branches"]:
        net = routed.net_index.get(branch["name"])
        if net is None or not net.statements:
            fail(f"branch {branch['name']} of {branch['net']} has no wiring in routed.def")
        for text in net.statements:
            statement = Statement(text, lef, routed.vias)
            wrong = statement.layers() - BRANCH_LAYERS
            if wrong:
                fail(f"branch of {branch['net']} uses {' '.join(sorted(wrong))}: {text}")
            if statement.layer == "Metal1" and statement.segment:
                fail(f"branch of {branch['net']} routes on Metal1: {text}")
        target = patched.net_index[branch["net"]]
        target.statements.extend(net.statements)
        target.changed = True
        added[branch["net"]] = added.get(branch["net"], 0) + len(net.statements)

    # Each changed net must join all its pins.
    failures = 0
    for net in patched.nets:
        if not net.changed:
            continue
        statements = [Statement(text, lef, patched.vias) for text in net.statements]
        groups = connected(patched, lef, net, statements)
        if len(groups) != 1:
            print(f"a1_eco: {net.name} is open: {groups}")
            failures += 1
    if failures:
        fail(f"{failures} changed nets are open")

    start, end = patched.sections["NETS"]
    lines = patched.lines[:start + 1]
    for net in patched.nets:
        lines.extend(net.write())
    lines.extend(patched.lines[end:])
    with open(f"{args.out}/final.def", "w") as file:
        file.write("\n".join(lines) + "\n")
    for name in sorted(added):
        print(f"spliced {name.replace(chr(92), '')}: {added[name]} wiring elements")
    print(f"a1_eco: {len(added)} nets take branch wiring, all changed nets joined")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "splice"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--changes")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()

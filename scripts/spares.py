#!/usr/bin/env python3
# ============================================================================
# spares.py  Spare cells of a final layout, with their positions
# ============================================================================
"""Usage: spares.py DEF [--expect GROUPS] [--changes LIST]

Lists every spare cell of the layout (instances named spare_*) with its
cell, position and orientation, and for a flop the net on its clock pin,
then the count by cell. With --expect, the layout must hold that many
groups, each with the same cells, every spare must be placed and every
spare flop must have a clock net behind a clock gate. With --changes, the
spares that a metal fix uses are listed with their nets, and they must be
exactly the cells of the change list's cell lines."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*- (spare_\S+) (\S+)(.*);\s*$")
NET = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+")
PLACED = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def read_layout(path):
    """Units, spare cells, the cell of every instance and the net on every
    pin, in one pass over the DEF."""
    units = None
    spares = []
    unplaced = []
    cells = {}
    pins = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"^\s*- (\S+) (\S+)", line)
                if found:
                    cells[found.group(1)] = found.group(2)
                found = COMPONENT.match(line)
                if not found:
                    continue
                name, cell, rest = found.groups()
                where = PLACED.search(rest)
                if where:
                    spares.append((name, cell, int(where.group(2)), int(where.group(3)), where.group(4)))
                else:
                    unplaced.append(name)
            elif section == "NETS":
                start = NET.match(line)
                if start:
                    net = start.group(1)
                for inst, pin in CONNECTION.findall(line):
                    pins[(inst, pin)] = net
    return units, spares, unplaced, cells, pins


def clock_gate(net, cells, pins, drivers):
    """The clock gate behind a clock net, through buffers and inverters."""
    for _ in range(16):
        if net not in drivers:
            return None
        inst, pin = drivers[net]
        if pin == "GCLK":
            return inst.replace("\\", "")
        if not BUFFER.fullmatch(cells.get(inst, "")):
            return None
        net = pins.get((inst, "A"))
    return None


def list_used(spares, cells, pins, changes):
    """The spares that have left their ties, with the nets on their pins."""
    ties = {net for (inst, pin), net in pins.items() if "_tie_" in inst and pin in ("L_LO", "L_HI")}
    listed = set()
    for line in open(changes):
        words = line.split("#")[0].split()
        if words[:1] == ["cell"]:
            listed.add(words[1])
    used = []
    for name, cell, *_ in spares:
        if "_tie_" in name:
            continue
        own = sorted((pin, net) for (inst, pin), net in pins.items() if inst == name)
        data = [pin for pin, net in own if pin not in ("CLK", "SCD", "SCE", "RESET_B", "Q", "Q_N")] \
            if "_flop_" in name else [pin for pin, _ in own]
        if any(net not in ties for pin, net in own if pin in data and pin not in ("X", "Y")) or \
                any(pin in ("X", "Y") for pin, _ in own):
            used.append((name, cell, [f"{pin}={net.replace(chr(92), '')}" for pin, net in own]))
    print()
    print(f"Spares used by the change list {changes}")
    print()
    print(f"{'Spare':32} {'Cell':18} Nets")
    for name, cell, nets in used:
        print(f"{name:32} {cell:18} {' '.join(nets)}")
    print()
    print(f"FIGURE spares_used {len(used)}")
    print(f"FIGURE spares_free {sum(1 for name, *_ in spares if '_tie_' not in name) - len(used)}")
    found = {name for name, *_ in used}
    return [f"{name} is used but not in the change list" for name in sorted(found - listed)] + \
        [f"{name} is in the change list but not used" for name in sorted(listed - found)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect", type=int)
    parser.add_argument("--changes")
    args = parser.parse_args()

    units, spares, unplaced, cells, pins = read_layout(args.def_file)
    if units is None:
        sys.exit("spares: no UNITS line")

    # Clock net and clock gate of each spare flop
    drivers = {value: key for key, value in pins.items() if key[1] in ("X", "Y", "GCLK")}
    clocks = {}
    for name, *_ in spares:
        if "_flop_" in name and (name, "CLK") in pins:
            net = pins[(name, "CLK")]
            clocks[name] = (net, clock_gate(net, cells, pins, drivers))

    def clock_text(name):
        if name not in clocks:
            return ""
        net, gate = clocks[name]
        return f"{net} ({gate or 'no clock gate'})"

    print(f"# Spare cells of {args.def_file}, written by scripts/spares.py")
    print()
    print(f"{'Spare':32} {'Cell':18} {'x um':>9} {'y um':>9}  {'Orient':6}  Clock net (clock gate)")
    for name, cell, x, y, orient in spares:
        print(f"{name:32} {cell:18} {x / units:9.2f} {y / units:9.2f}  {orient:6}  {clock_text(name)}")

    # Groups by their lower left cell, with the clock gate of their flops
    corners = {}
    gates = collections.defaultdict(set)
    for name, cell, x, y, orient in spares:
        found = re.match(r"^spare_(\d+)_", name)
        if not found:
            continue
        group = found.group(1)
        corner = corners.get(group, (x, y))
        corners[group] = (min(corner[0], x), min(corner[1], y))
        if name in clocks:
            gates[group].add(clocks[name][1] or "no clock gate")
    print()
    print(f"{'Group':6} {'x um':>9} {'y um':>9}  Clock gate of the flops")
    for group in sorted(corners):
        x, y = corners[group]
        print(f"{group:6} {x / units:9.2f} {y / units:9.2f}  {', '.join(sorted(gates[group]))}")

    failed = [f"{name} is not placed" for name in unplaced]
    if args.changes:
        failed += list_used(spares, cells, pins, args.changes)

    counts = collections.Counter(cell for _, cell, *_ in spares)
    print()
    for cell, count in sorted(counts.items()):
        print(f"FIGURE spares_{cell} {count}")
    print(f"FIGURE spares_total {len(spares)}")
    if args.expect is not None:
        groups = collections.defaultdict(list)
        for name, cell, *_ in spares:
            found = re.match(r"^spare_(\d+)_", name)
            if found:
                groups[found.group(1)].append(cell)
        if len(groups) != args.expect:
            failed.append(f"{len(groups)} groups, expected {args.expect}")
        kinds = {tuple(sorted(cells)) for cells in groups.values()}
        if len(kinds) > 1:
            failed.append("the groups hold different cells")
        for name, *_ in spares:
            if "_flop_" in name and name not in clocks:
                failed.append(f"{name} has no clock net")
            elif "_flop_" in name and clocks[name][1] is None:
                failed.append(f"{name} is behind no clock gate")
    for text in failed:
        print(f"spares: FAIL {text}")
    if failed:
        sys.exit(1)
    print(f"spares: PASS, {len(spares)} spare cells")


if __name__ == "__main__":
    main()

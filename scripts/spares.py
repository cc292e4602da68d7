#!/usr/bin/env python3
# ============================================================================
# spares.py  Spare cells of a final layout, with their positions
# ============================================================================
"""Usage: spares.py DEF [--expect GROUPS]

Lists every spare cell of the layout (instances named spare_*) with its
cell, position and orientation, then the count by cell. With --expect, the
layout must hold that many groups, each with the same cells, and every spare
must be placed."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*- (spare_\S+) (\S+)(.*);\s*$")
PLACED = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect", type=int)
    args = parser.parse_args()

    units = None
    spares = []
    unplaced = []
    with open(args.def_file) as layout:
        for line in layout:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = COMPONENT.match(line)
            if not found:
                continue
            name, cell, rest = found.groups()
            where = PLACED.search(rest)
            if not where:
                unplaced.append(name)
                continue
            spares.append((name, cell, int(where.group(2)), int(where.group(3)), where.group(4)))
    if units is None:
        sys.exit("spares: no UNITS line")

    print(f"{'Spare':32} {'Cell':18} {'x um':>9} {'y um':>9}  Orient")
    for name, cell, x, y, orient in spares:
        print(f"{name:32} {cell:18} {x / units:9.2f} {y / units:9.2f}  {orient}")

    counts = collections.Counter(cell for _, cell, *_ in spares)
    print()
    for cell, count in sorted(counts.items()):
        print(f"FIGURE spares_{cell} {count}")
    print(f"FIGURE spares_total {len(spares)}")

    failed = [f"{name} is not placed" for name in unplaced]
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
        if "spare_clock_gate" not in [name for name, *_ in spares]:
            failed.append("no spare_clock_gate")
    for text in failed:
        print(f"spares: FAIL {text}")
    if failed:
        sys.exit(1)
    print(f"spares: PASS, {len(spares)} spare cells")


if __name__ == "__main__":
    main()

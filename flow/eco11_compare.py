#!/usr/bin/env python3
# ============================================================================
# eco11_compare.py  Cells and wires an ECO changed, from two DEFs
# ============================================================================
"""Usage: eco11_compare.py --before RELEASE.def --after ECO.def [--removed SWEPT.txt]"""

import argparse
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap)_\d+")


def read_def(path):
    """Components as name -> (master, place), nets as name -> routing text."""
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                entry = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", text)
                components[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
            else:
                match = re.match(r"-\s+(\S+)\s+(.*);", text)
                body = match.group(2)
                start = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)", body)
                nets[match.group(1)] = body[start.start():] if start else ""
    if not components or not nets:
        sys.exit(f"eco11_compare: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Count what an ECO changed between two DEFs.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--removed", help="names of the cells that the ECO removed on purpose")
    args = parser.parse_args()

    before_cells, before_nets = read_def(args.before)
    after_cells, after_nets = read_def(args.after)
    logic_before = {name: cell for name, cell in before_cells.items() if not FILL.fullmatch(cell[0])}
    logic_after = {name: cell for name, cell in after_cells.items() if not FILL.fullmatch(cell[0])}

    added = sorted(set(logic_after) - set(logic_before))
    removed = sorted(set(logic_before) - set(logic_after))
    kept = set(logic_before) & set(logic_after)
    resized = sorted(name for name in kept if logic_before[name][0] != logic_after[name][0])
    moved = sorted(name for name in kept if logic_before[name][1] != logic_after[name][1])
    rerouted = sorted(name for name in set(before_nets) & set(after_nets) if before_nets[name] != after_nets[name])
    new_nets = sorted(set(after_nets) - set(before_nets))
    gone_nets = sorted(set(before_nets) - set(after_nets))

    kinds = {}
    for name in added:
        kinds[logic_after[name][0]] = kinds.get(logic_after[name][0], 0) + 1
    print(f"cells added        {len(added):6d}")
    for master, count in sorted(kinds.items()):
        print(f"  {master:24s} {count:4d}")
    print(f"cells removed      {len(removed):6d}")
    print(f"cells resized      {len(resized):6d}")
    print(f"cells moved        {len(moved):6d}")
    print(f"nets rerouted      {len(rerouted):6d}")
    print(f"nets added         {len(new_nets):6d}")
    print(f"nets removed       {len(gone_nets):6d}")
    for name in removed:
        print(f"removed {name} {logic_before[name][0]}")
    for name in resized + moved:
        print(f"changed {name} {logic_before[name]} -> {logic_after[name]}")

    failed = False
    if args.removed:
        with open(args.removed) as listing:
            expected = {line.split()[0] for line in listing if line.strip()}
        unexpected = sorted(set(removed) - expected)
        if unexpected:
            print(f"eco11_compare: {len(unexpected)} release cells are gone that were not swept, such as {unexpected[0]}")
            failed = True
    if resized or moved:
        print(f"eco11_compare: {len(resized)} release cells resized and {len(moved)} moved")
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

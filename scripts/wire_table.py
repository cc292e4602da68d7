#!/usr/bin/env python3
# ============================================================================
# wire_table.py  Flow against sign-off capacitance, net by net
# ============================================================================
"""Usage: wire_table.py FLOW_SPEF SIGNOFF_SPEF

Reads the total capacitance of every net from two SPEF files of one layout,
in pF after each file's *C_UNIT, and prints the block totals, their ratio,
and the ratio of the sums in bands of sign-off's net capacitance."""

import re
import sys

BANDS = [0.002, 0.005, 0.01, 0.02, 0.05, 0.1, float("inf")]
UNIT = re.compile(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(FF|PF)\s*$")


def fail(text):
    sys.exit(f"wire_table: {text}")


def read(name):
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(name) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, net = line.split()
                names[index] = net
            elif line.startswith("*C_UNIT"):
                found = UNIT.match(line)
                if not found:
                    fail(f"{name}: unknown capacitance unit: {line.strip()}")
                scale = float(found.group(1)) * (1e-3 if found.group(2) == "FF" else 1.0)
            elif line.startswith("*D_NET"):
                words = line.split()
                if scale is None:
                    fail(f"{name}: no *C_UNIT ahead of the nets")
                if len(words) != 3:
                    fail(f"{name}: a net without its total: {line.strip()}")
                totals[names.get(words[1], words[1])] = float(words[2]) * scale
    if not totals:
        fail(f"{name}: no net")
    return totals


def main():
    if len(sys.argv) != 3:
        fail(__doc__.splitlines()[0])
    flow = read(sys.argv[1])
    signoff = read(sys.argv[2])
    missing = sorted(set(flow) ^ set(signoff))
    if missing:
        fail(f"{len(missing)} nets in one file only, such as {missing[0]}")

    flow_total = sum(flow.values())
    signoff_total = sum(signoff.values())
    print(f"FIGURE wire_nets {len(flow)}")
    print(f"FIGURE wire_flow_pf {flow_total:.1f}")
    print(f"FIGURE wire_signoff_pf {signoff_total:.1f}")
    print(f"FIGURE wire_ratio {flow_total / signoff_total:.4f}")

    low = 0.0
    for high in BANDS:
        band = [net for net, value in signoff.items() if low <= value < high]
        if band:
            ratio = sum(flow[net] for net in band) / sum(signoff[net] for net in band)
            label = f"{low * 1000:g}_{high * 1000:g}ff" if high != float("inf") else f"{low * 1000:g}ff_up"
            print(f"FIGURE wire_ratio_{label} {ratio:.4f} ({len(band)} nets)")
        low = high


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# slack_table.py  Flow against sign-off slack, endpoint by endpoint
# ============================================================================
"""Usage: slack_table.py CHECK FLOW_REPORT SIGNOFF_REPORT

Reads two endpoint reports of slack_table.tcl, one on the flow's parasitics
and one on sign-off's, and prints the worst slack of each and the spread of
the flow's slack less sign-off's over the endpoints within 1 ns of sign-off's
worst. The targets are the project's own: 0.1 ns for setup and 0.02 ns for
hold, on the worst slack and on every endpoint of the spread."""

import re
import sys

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
TARGETS = {"setup": 0.1, "hold": 0.02}
WINDOW = 1.0


def read(name):
    slacks = {}
    with open(name) as report:
        for line in report:
            line = line.rstrip()
            found = LINE.match(line)
            if found:
                endpoint, slack = found.group(1), float(found.group(4))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
            elif line.endswith("(MET)") or line.endswith("(VIOLATED)"):
                sys.exit(f"slack_table: unparsed line in {name}: {line}")
    if not slacks:
        sys.exit(f"slack_table: no endpoint in {name}")
    return slacks


def main():
    check, flow_name, signoff_name = sys.argv[1:4]
    flow = read(flow_name)
    signoff = read(signoff_name)
    missing = sorted(set(signoff) ^ set(flow))
    if missing:
        sys.exit(f"slack_table: {len(missing)} endpoints in one report only, such as {missing[0]}")

    worst_flow = min(flow.values())
    worst_signoff = min(signoff.values())
    near = [name for name, slack in signoff.items() if slack <= worst_signoff + WINDOW]
    differences = sorted(flow[name] - signoff[name] for name in near)
    mean = sum(differences) / len(differences)
    target = TARGETS[check]
    worst_difference = worst_flow - worst_signoff
    largest = max(abs(differences[0]), abs(differences[-1]))

    print(f"FIGURE {check}_worst_flow_ns {worst_flow:.3f}")
    print(f"FIGURE {check}_worst_signoff_ns {worst_signoff:.3f}")
    print(f"FIGURE {check}_worst_difference_ns {worst_difference:+.3f}")
    print(f"FIGURE {check}_endpoints_within_1ns {len(near)}")
    print(f"FIGURE {check}_difference_mean_ns {mean:+.3f}")
    print(f"FIGURE {check}_difference_least_ns {differences[0]:+.3f}")
    print(f"FIGURE {check}_difference_most_ns {differences[-1]:+.3f}")
    verdict = "meets" if abs(worst_difference) <= target and largest <= target else "misses"
    print(f"slack_table: {check} {verdict} the {target} ns target "
          f"(worst {worst_difference:+.3f} ns, endpoints {differences[0]:+.3f} to {differences[-1]:+.3f} ns)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# gated_share.py  Share of flops behind clock gates
# ============================================================================
import argparse
import collections
import re
import sys

FLOP = re.compile(r'sg13g2_s?df\w*')
GATE = re.compile(r'sg13g2_s?lgcp_\d+')
PASS = re.compile(r'sg13g2_(buf|inv|clkbuf|clkinv)_\d+')
INSTANCE = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


# A clock gate whose functional enable is tied high is open in every mode,
# so its flops count as not gated.
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = [(master, name, dict(PIN.findall(body))) for master, name, body in INSTANCE.findall(text)]
    tied_high = {pins['L_HI'] for master, _, pins in instances if master == 'sg13g2_tiehi' and 'L_HI' in pins}
    drivers = {}
    flops = []
    for master, name, pins in instances:
        if GATE.fullmatch(master) and pins.get('GATE') in tied_high:
            drivers[pins['GCLK']] = ('pass', pins['CLK'])
        elif GATE.fullmatch(master):
            drivers[pins['GCLK']] = ('gate', None)
        elif PASS.fullmatch(master):
            output = pins.get('X', pins.get('Y'))
            drivers[output] = ('pass', pins['A'])
        elif FLOP.fullmatch(master):
            flops.append((name.lstrip('\\'), pins['CLK']))
    return drivers, flops


def behind_gate(net, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        kind, source = drivers[net]
        if kind == 'gate':
            return True
        net = source
    return False


def main():
    parser = argparse.ArgumentParser(description='Count flops whose clock comes through a clock gate.')
    parser.add_argument('netlist')
    parser.add_argument('--min', type=float, default=85.0, help='least share in percent')
    args = parser.parse_args()

    drivers, flops = read_netlist(args.netlist)
    if not flops:
        sys.exit(f'gated_share: no flops found in {args.netlist}')

    total = collections.Counter()
    free = collections.Counter()
    for name, clock in flops:
        unit = re.split(r'[./]', name)[0]
        total[unit] += 1
        if not behind_gate(clock, drivers):
            free[unit] += 1

    # Table by unit
    print(f"{'unit':<16}{'flops':>8}{'ungated':>9}")
    for unit in sorted(total):
        print(f'{unit:<16}{total[unit]:>8}{free[unit]:>9}')
    flop_count = sum(total.values())
    share = 100.0 * (flop_count - sum(free.values())) / flop_count
    print(f"{'total':<16}{flop_count:>8}{sum(free.values()):>9}")
    print(f'FIGURE gated_flop_share_pct {share:.1f}')

    if share < args.min:
        print(f'gated_share: FAIL, {share:.1f}% of flops behind clock gates, at least {args.min:.1f}% needed')
        sys.exit(1)
    print(f'gated_share: PASS, {share:.1f}% of flops behind clock gates')


if __name__ == '__main__':
    main()

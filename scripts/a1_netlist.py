#!/usr/bin/env python3
# ============================================================================
# a1_netlist.py  Metal-only change list applied to a flat netlist
# ============================================================================

import argparse
import re
import sys

SPARE = re.compile(r"^spare_\d+_")
TIE_NET = re.compile(r"^spare_\d+_(gates|flop)_low$")
NEW_NET = re.compile(r"^a1_[a-z0-9_]+$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


class ChangeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Library pin directions
# ----------------------------------------------------------------------------
def read_directions(lib_files):
    directions = {}
    for path in lib_files:
        text = open(path).read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = chunk.split(")", 1)[0].strip().strip('"')
            pins = directions.setdefault(cell, {})
            for pin, direction in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', chunk):
                pins[pin] = direction
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def bare(name):
    return name[1:].rstrip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.spelling = {}
        body_start = self.text.index(");") + 2
        for match in INSTANCE.finditer(self.text, body_start):
            cell, raw_name, connections = match.groups()
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = bare(raw_name)
            self.cells[name] = cell
            self.spans[name] = (match.start(), match.end(), raw_name)
            pins = {}
            for pin, raw_net in CONNECTION.findall(connections):
                raw_net = raw_net.strip()
                net = bare(raw_net)
                if net:
                    pins[pin] = net
                    if raw_net.startswith("\\"):
                        self.spelling.setdefault(net, raw_net + " ")
            self.pins[name] = pins
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", self.text, re.M):
            for port in names.split(","):
                port = bare(port.strip())
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{port}[{bit}]"] = direction
                else:
                    self.ports[port] = direction
        self.wire_end = max(m.end() for m in re.finditer(r"^\s*wire\b[^;]*;[ \t]*\n", self.text, re.M))

    def net_pins(self):
        nets = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                nets.setdefault(net, []).append((name, pin))
        return nets

    def spell(self, net):
        if net in self.spelling:
            return self.spelling[net]
        return net if PLAIN_NAME.match(net) else "\\" + net + " "

    def write(self, path, changed, new_nets):
        pieces = []
        edits = sorted((self.spans[name], name) for name in changed)
        declarations = "".join(f" wire {net};\n" for net in sorted(new_nets))
        pieces.append(self.text[:self.wire_end])
        pieces.append(declarations)
        position = self.wire_end
        for (start, end, raw_name), name in edits:
            pieces.append(self.text[position:start])
            connections = ",\n    ".join(f".{pin}({self.spell(net)})" for pin, net in self.pins[name].items())
            pieces.append(f" {self.cells[name]} {raw_name} ({connections});\n")
            position = end
        pieces.append(self.text[position:])
        with open(path, "w") as out:
            out.write("".join(pieces))


# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
def read_changes(path):
    statements = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "cell" and len(words) >= 3:
            moves = []
            for word in words[2:]:
                pin, equals, net = word.partition("=")
                if not equals or not pin or not net:
                    raise ChangeError(f"{where}: '{word}' is not PIN=NET")
                moves.append((pin, net))
            statements.append((where, "cell", words[1], moves))
        elif words[0] == "pin" and len(words) == 4:
            statements.append((where, "pin", words[1], [(words[2], words[3])]))
        elif words[0] in ("cut", "tap"):
            continue
        else:
            raise ChangeError(f"{where}: malformed statement '{line.strip()}'")
    return statements


def apply_changes(netlist, statements, directions):
    before = netlist.net_pins()
    moves = []
    seen = set()
    for where, kind, name, pin_moves in statements:
        if name not in netlist.cells:
            raise ChangeError(f"{where}: unknown instance {name}")
        spare = bool(SPARE.match(name))
        if kind == "cell" and not spare:
            raise ChangeError(f"{where}: {name} is not a spare cell, so its pins take 'pin' statements")
        if kind == "pin" and spare:
            raise ChangeError(f"{where}: {name} is a spare cell, so its pins take a 'cell' statement")
        cell = netlist.cells[name]
        pin_directions = directions.get(cell)
        if pin_directions is None:
            raise ChangeError(f"{where}: no library cell {cell} for {name}")
        for pin, net in pin_moves:
            if pin not in pin_directions:
                raise ChangeError(f"{where}: {cell} has no pin {pin}")
            if (name, pin) in seen:
                raise ChangeError(f"{where}: {name}/{pin} is moved twice")
            seen.add((name, pin))
            if net not in before and net not in netlist.ports and not NEW_NET.match(net):
                raise ChangeError(f"{where}: {net} is neither a net of the netlist nor a new a1_ net")
            old = netlist.pins[name].get(pin)
            if old == net:
                raise ChangeError(f"{where}: {name}/{pin} is on {net} already")
            netlist.pins[name][pin] = net
            moves.append((name, pin, old, net, pin_directions[pin]))
    return before, moves


# ----------------------------------------------------------------------------
# Checks and summary
# ----------------------------------------------------------------------------
def drivers_of(netlist, directions, pins):
    return [(name, pin) for name, pin in pins
            if directions.get(netlist.cells[name], {}).get(pin) == "output"]


def check(netlist, directions, before, moves):
    after = netlist.net_pins()
    errors = []
    touched_nets = {old for _, _, old, _, _ in moves if old} | {new for _, _, _, new, _ in moves}
    for net in sorted(touched_nets):
        pins = after.get(net, [])
        drivers = drivers_of(netlist, directions, pins)
        if netlist.ports.get(net) == "input":
            drivers.append(("port", net))
        loads = [p for p in pins if p not in drivers]
        if len(drivers) > 1:
            errors.append(f"net {net} has {len(drivers)} drivers")
        if not drivers and loads:
            errors.append(f"net {net} has loads and no driver, so {loads[0][0]}/{loads[0][1]} floats")
        if drivers and not loads and netlist.ports.get(net) != "output" and not TIE_NET.match(net):
            errors.append(f"net {net} is left without loads")
    used = sorted({name for name, _, _, _, _ in moves if SPARE.match(name)})
    for name in used:
        for pin, direction in directions[netlist.cells[name]].items():
            if direction == "input" and pin not in netlist.pins[name]:
                errors.append(f"input {name}/{pin} is unconnected")
    return after, used, errors


def summarize(netlist, directions, before, after, moves, used):
    new_nets = sorted({new for _, _, _, new, _ in moves if new not in before})
    tie_nets = sorted({old for _, _, old, _, _ in moves if old and TIE_NET.match(old)})
    cut = sorted({old for _, _, old, _, _ in moves if old and not TIE_NET.match(old)})
    tapped = sorted({new for _, _, _, new, _ in moves if new in before and not TIE_NET.match(new)})
    touched = set(new_nets) | set(tie_nets) | set(cut) | set(tapped)
    print("Spare cells used      %d" % len(used))
    for name in used:
        print("    %-28s %s" % (name, netlist.cells[name]))
    print("Pins moved            %d" % len(moves))
    print("Pins of existing cells moved (cuts)  %d" % sum(1 for name, *_ in moves if not SPARE.match(name)))
    print("Nets cut              %d   %s" % (len(cut), " ".join(cut)))
    print("Nets tapped           %d   %s" % (len(tapped), " ".join(tapped)))
    print("Tie nets losing pins  %d   %s" % (len(tie_nets), " ".join(tie_nets)))
    print("New nets              %d" % len(new_nets))
    for net in new_nets:
        pins = after.get(net, [])
        drivers = drivers_of(netlist, directions, pins)
        loads = [p for p in pins if p not in drivers]
        print("    %-22s %s -> %s" % (net, " ".join(f"{n}/{p}" for n, p in drivers),
                                      " ".join(f"{n}/{p}" for n, p in loads)))
    print("Nets touched          %d" % len(touched))
    return new_nets, tapped, touched


# ----------------------------------------------------------------------------
# Wire lengths from the DEF
# ----------------------------------------------------------------------------
def read_locations(def_path):
    locations = {}
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
            locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def half_perimeter(points):
    if not points:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def report_lengths(def_path, netlist, before, after, nets, kind):
    locations = read_locations(def_path)
    for net in nets:
        pins = after.get(net, [])
        points = []
        print(f"{kind} {net}")
        for name, pin in pins:
            if name not in locations:
                raise ChangeError(f"{name} is not placed in {def_path}")
            x, y = locations[name]
            points.append((x, y))
            print("    %-40s %-8s %9.2f %9.2f" % (name, pin, x, y))
        old = [locations[name] for name, _ in before.get(net, [])]
        line = "    half perimeter %.1f um" % half_perimeter(points)
        if old:
            line += " (%.1f um before)" % half_perimeter(old)
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Apply a metal-only change list to a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("changes")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--max-nets", type=int, default=80)
    args = parser.parse_args()

    try:
        directions = read_directions(args.lib)
        netlist = Netlist(args.netlist)
        statements = read_changes(args.changes)
        before, moves = apply_changes(netlist, statements, directions)
        after, used, errors = check(netlist, directions, before, moves)
        if errors:
            raise ChangeError("; ".join(errors))
        new_nets, tapped, touched = summarize(netlist, directions, before, after, moves, used)
        if len(touched) >= args.max_nets:
            raise ChangeError(f"{len(touched)} nets touched, the limit is {args.max_nets}")
        if args.def_file:
            report_lengths(args.def_file, netlist, before, after, new_nets, "new")
            report_lengths(args.def_file, netlist, before, after, tapped, "tapped")
        netlist.write(args.output, {name for name, *_ in moves}, new_nets)
    except ChangeError as error:
        print(f"a1_netlist: FAIL {error}")
        return 1
    print(f"a1_netlist: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

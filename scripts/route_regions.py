#!/usr/bin/env python3
# ============================================================================
# route_regions.py  Global route congestion and guides by lag block region
# ============================================================================
"""Usage: route_regions.py DEF CONGESTION_REPORT [--guides GUIDES] [--lags N]
                        [--settings FILE ...]

The regions come from the lag lines of the DEF: the column gap of each row
of two, the empty slot of a row of one, the channel between the rows with
its west mouth, the east margin beside the block, and the rest of the die.
Edges of the congestion report and gcells of the guides belong to the region
that holds their centre. With guides, the nets on each layer of a region are
set against the region's tracks, and the rotated sample of the CORDIC is
traced through its buffers to the lags, with its length on the guides."""

import argparse
import collections
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SRAM_BLOCKED = {"Metal1", "Metal2", "Metal3", "Metal4"}

# Output registers of the rotation CORDIC (bce_cordic, ROTATE with OUT_WIDTH
# 11), which bce_cyclic hands to every lag as rot_result, rot_first and rot_tag
ROTATED_BITS = 22
ROTATED_REGISTER = re.compile(
    r"^u_cyclic\.u_cordic\.(gen_step\[\d+\]\.gen_last\.(?:result_q\[\d+\]|first_q)|stage_tag\[(\d+)\])(?:\$\S*)?$")
LAG_SINK = re.compile(r"^u_cyclic\.gen_lag\[(\d+)\]\.")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")

CONGESTION_PATTERNS = [
    ("type", re.compile(r"^violation type: (Horizontal|Vertical) congestion$")),
    ("nets", re.compile(r"^\s+srcs:(.*)$")),
    ("load", re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)$")),
    ("box", re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")),
]
GUIDE_BOX = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")


def fail(text):
    print(f"route_regions: FAIL {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Settings, LEF and DEF
# ----------------------------------------------------------------------------
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}").split()
    for name in ("macro_halo", "mouth_depth", "track_pitch_x", "track_pitch_y",
                 "lag_master", "record_master", "table_master", "route_adjustments"):
        if name not in settings:
            fail(f"no {name} in {', '.join(paths)}")
    return settings


def kit_view(name, kit_folder):
    platform = os.path.join(PLATFORM, name)
    return platform if os.path.exists(platform) else os.path.join(KIT, kit_folder, "lef", name)


def read_sizes(masters):
    sizes = {}
    for master in masters:
        path = kit_view(master + ".lef", "sg13g2_sram")
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                    break
        if master not in sizes:
            fail(f"no SIZE for {master} in {path}")
    return sizes


def read_directions():
    directions = {}
    layer = None
    with open(kit_view("sg13g2_tech.lef", "sg13g2_stdcell")) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["DIRECTION"] and layer in LAYERS:
                directions[layer] = words[1].rstrip(";").lower()
    if set(directions) != set(LAYERS):
        fail(f"no direction in the technology LEF for {sorted(set(LAYERS) - set(directions))}")
    return directions


def read_def(path, wanted_nets):
    """Die, placed components and, when asked, the pins of every net."""
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = [float(n) for n in re.findall(r"-?\d+", stripped)]
                elif re.match(r"^(COMPONENTS|NETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == "END " + section:
                section = None
                continue
            if section == "NETS" and not wanted_nets:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[unescape(words[1])] = (words[2], place.groups() if place else None)
            else:
                head = text.split("+")[0]
                name = unescape(head.split()[1])
                nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if units is None or die is None or len(die) < 4 or not components:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    if wanted_nets and not nets:
        fail(f"{path} has no NETS")
    return units, [value / units for value in die[:4]], components, nets


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
def macro_boxes(components, masters, sizes, units):
    boxes = {}
    for name, (master, place) in components.items():
        if master not in masters:
            continue
        if place is None:
            fail(f"{name} is not placed")
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place[0]) / units, int(place[1]) / units
        boxes[name] = (master, (x, y, x + width, y + height))
    return boxes


def derive_regions(boxes, settings, die, lags_expected):
    """Named rectangles in um, disjoint, in the order they are looked up."""
    lag_master = settings["lag_master"][0]
    lags = sorted(box for master, box in boxes.values() if master == lag_master)
    if lags_expected is not None and len(lags) != lags_expected:
        fail(f"{len(lags)} lag lines in the DEF, {lags_expected} expected")
    rows = collections.defaultdict(list)
    for box in lags:
        rows[round(box[1], 2)].append(box)
    if len(rows) != 2:
        fail(f"lag block not found: the lag lines stand in {len(rows)} rows, not 2")
    lower, upper = (sorted(rows[y]) for y in sorted(rows))
    if any(len(row) not in (1, 2) for row in (lower, upper)):
        fail("lag block not found: a row holds more than two lag lines")

    halo = float(settings["macro_halo"][0])
    mouth = float(settings["mouth_depth"][0])
    west = min(box[0] for box in lags)
    east = max(box[2] for box in lags)
    channel_y0 = max(box[3] for box in lower)
    channel_y1 = min(box[1] for box in upper)
    south = min(box[1] for box in lower)
    north = max(box[3] for box in upper)

    regions = {}
    for label, row in (("lower", lower), ("upper", upper)):
        y0, y1 = min(box[1] for box in row), max(box[3] for box in row)
        if len(row) == 2:
            regions[f"gap_{label}"] = (row[0][2], y0, row[1][0], y1)
        elif label == "lower" and row[0][0] > west:
            regions["south_opening"] = (west, y0, row[0][0], y1)
        else:
            fail(f"lag block not found: the {label} row has one lag line and no empty slot west of it")
    regions["mouth"] = (west - halo, channel_y0, west - halo + mouth, channel_y1)
    regions["channel"] = (west - halo + mouth, channel_y0, east, channel_y1)
    regions["east_margin"] = (east, south, die[2], north)
    for name, (x0, y0, x1, y1) in regions.items():
        if x1 - x0 <= 0 or y1 - y0 <= 0:
            fail(f"region {name} not found: {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} is empty")
    return regions


def region_of(regions, x, y):
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "rest"


def tracks(region, layer, direction, settings, srams):
    """Tracks of the layer that run through the region without crossing an SRAM."""
    x0, y0, x1, y1 = region
    vertical = direction == "vertical"
    pitch = float(settings["track_pitch_x" if vertical else "track_pitch_y"][0])
    low, high = (x0, x1) if vertical else (y0, y1)
    count = 0
    for index in range(int(low / pitch) - 1, int(high / pitch) + 2):
        at = index * pitch
        if not low <= at < high:
            continue
        if layer in SRAM_BLOCKED:
            if vertical and any(b[0] <= at <= b[2] and b[1] < y1 and y0 < b[3] for b in srams):
                continue
            if not vertical and any(b[1] <= at <= b[3] and b[0] < x1 and x0 < b[2] for b in srams):
                continue
        count += 1
    return count


# ----------------------------------------------------------------------------
# Congestion report
# ----------------------------------------------------------------------------
def read_congestion(path):
    edges = []
    entry = {}
    expected = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            key, pattern = CONGESTION_PATTERNS[expected]
            match = pattern.match(line)
            if not match:
                fail(f"{path} line {number} cannot be read as {key}: {line.strip()[:80]}")
            entry[key] = match.groups()
            expected = (expected + 1) % len(CONGESTION_PATTERNS)
            if expected == 0:
                capacity, usage, excess = (int(value) for value in entry["load"])
                x0, y0, x1, y1 = (float(value) for value in entry["box"][:4])
                edges.append((entry["type"][0], capacity, usage, excess, (x0 + x1) / 2, (y0 + y1) / 2))
                entry = {}
    if expected:
        fail(f"{path} ends inside an entry")
    return edges


def report_congestion(edges, regions):
    print("Global route edges over the adjusted capacity, by region of the edge centre")
    print(f"{'Region':14} {'Edges':>6} {'Horiz':>6} {'Vert':>6} {'Excess':>7} {'Worst usage/capacity':>21}")
    figures = []
    for name in list(regions) + ["rest"]:
        found = [edge for edge in edges if region_of(regions, edge[4], edge[5]) == name]
        horizontal = sum(1 for edge in found if edge[0] == "Horizontal")
        excess = sum(edge[3] for edge in found)
        worst = max(found, key=lambda edge: edge[2] / edge[1] if edge[1] else float("inf"), default=None)
        ratio = "-" if worst is None else (
            f"{worst[2]}/{worst[1]} = {worst[2] / worst[1]:.2f}" if worst[1] else f"{worst[2]}/0")
        print(f"{name:14} {len(found):6} {horizontal:6} {len(found) - horizontal:6} {excess:7} {ratio:>21}")
        figures.append(f"FIGURE congestion_{name} {len(found)} edges, {excess} tracks over, worst {ratio}")
    print()
    print("\n".join(figures))
    print(f"FIGURE congestion_total {len(edges)} edges, {sum(edge[3] for edge in edges)} tracks over")
    print()


# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
def read_guides(path):
    guides = {}
    net = None
    boxes = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            if boxes is None:
                if line == "(" and net is not None:
                    boxes = []
                elif net is None and len(line.split()) == 1 and line not in "()":
                    net = unescape(line)
                else:
                    fail(f"{path} line {number} cannot be read: {line[:80]}")
            elif line == ")":
                guides[net] = boxes
                net = boxes = None
            else:
                match = GUIDE_BOX.match(line)
                if not match:
                    fail(f"{path} line {number} cannot be read as a guide: {line[:80]}")
                boxes.append(tuple(int(value) for value in match.groups()[:4]) + (match.group(5),))
    if net is not None:
        fail(f"{path} ends inside the guides of {net}")
    if not guides:
        fail(f"{path} holds no guides")
    return guides


class Grid:
    """The gcells of the global route: even steps from the die origin, the
    last row and column running to the die edge."""

    def __init__(self, guides, die, units):
        widths = collections.Counter(min(b[2] - b[0], b[3] - b[1]) for boxes in guides.values() for b in boxes)
        step = widths.most_common(1)[0][0]
        self.step = step / units
        self.edges = []
        for low, high in ((die[0], die[2]), (die[1], die[3])):
            count = max(1, int(round((high - low) * units)) // step)
            self.edges.append([round(low * units) + i * step for i in range(count)] + [round(high * units)])
        self.index = [{at: i for i, at in enumerate(edges)} for edges in self.edges]
        self.centres = [[(a + b) / 2 / units for a, b in zip(edges, edges[1:])] for edges in self.edges]

    def cells(self, box):
        try:
            return (self.index[0][box[0]], self.index[0][box[2]] - 1, self.index[1][box[1]], self.index[1][box[3]] - 1)
        except KeyError:
            fail(f"guide box {box[:4]} is off the gcell grid of {self.step:.2f} um")

    def span(self, region):
        """The gcell columns and rows whose centres lie in the region."""
        x0, y0, x1, y1 = region
        columns = [i for i, at in enumerate(self.centres[0]) if x0 <= at < x1]
        rows = [j for j, at in enumerate(self.centres[1]) if y0 <= at < y1]
        if not columns or not rows:
            return None
        return columns[0], columns[-1], rows[0], rows[-1]


def overlap(cells, span):
    width = min(cells[1], span[1]) - max(cells[0], span[0]) + 1
    height = min(cells[3], span[3]) - max(cells[2], span[2]) + 1
    return width * height if width > 0 and height > 0 else 0


def route_length(boxes, grid):
    length = 0.0
    for box in boxes:
        i0, i1, j0, j1 = grid.cells(box)
        length += grid.centres[0][i1] - grid.centres[0][i0] + grid.centres[1][j1] - grid.centres[1][j0]
    return length


def rotated_sample(components, nets):
    """Each CORDIC output register with the nets of its fan-out through buffers."""
    drivers = {}
    pins_of = collections.defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    tags = {}
    for inst in components:
        match = ROTATED_REGISTER.match(inst)
        if match and "Q" in pins_of[inst]:
            if match.group(2) is None:
                drivers[match.group(1)] = inst
            else:
                tags[int(match.group(2))] = inst
    if tags:
        last = max(tags)
        drivers[f"stage_tag[{last}]"] = tags[last]
    bits = sum(1 for name in drivers if "result_q" in name)
    if bits != ROTATED_BITS or not any(name.endswith("first_q") for name in drivers) or not tags:
        fail(f"rotated sample not found: {bits} of {ROTATED_BITS} result registers, "
             f"first {'found' if any(n.endswith('first_q') for n in drivers) else 'missing'}, "
             f"tag {'found' if tags else 'missing'}")

    traces = {}
    for name, register in drivers.items():
        tree = []
        lags = set()
        waiting = [pins_of[register]["Q"]]
        while waiting:
            net = waiting.pop()
            if net in tree:
                continue
            tree.append(net)
            for inst, pin in nets[net]:
                if inst == register or inst == "PIN":
                    continue
                # Repair inserts inverter pairs as well as buffers, and names
                # them, while an inverter of synthesis is logic of the lag.
                master = components.get(inst, ("", None))[0]
                if BUFFER_MASTER.match(master) and pin == "A" and "X" in pins_of[inst]:
                    waiting.append(pins_of[inst]["X"])
                    continue
                if (INVERTER_MASTER.match(master) and not SYNTHESIS_NAME.match(inst)
                        and pin == "A" and "Y" in pins_of[inst]):
                    waiting.append(pins_of[inst]["Y"])
                    continue
                lag = LAG_SINK.match(inst)
                if lag:
                    lags.add(int(lag.group(1)))
        traces[name.split(".")[-1] if "gen_last" in name else name] = (tree, sorted(lags))
    return traces


def bit_order(name):
    match = re.match(r"result_q\[(\d+)\]", name)
    return (0, int(match.group(1))) if match else (1, name)


def report_guides(guides, regions, grid, settings, srams, traces, lag_count):
    directions = read_directions()
    adjustments = dict(zip(settings["route_adjustments"][::2], settings["route_adjustments"][1::2]))
    spans = {}
    for name, region in regions.items():
        spans[name] = grid.span(region)
        if spans[name] is None:
            fail(f"region {name} not found: no gcell centre of the guides lies in it")

    # A net crosses a region on a layer where one of its guides on that layer
    # runs over a gcell line of the region, edges included, along the layer's
    # direction. Pin and via guides cover one gcell and cross no line.
    across = {name: {layer: collections.defaultdict(set) for layer in LAYERS} for name in regions}
    rest = collections.defaultdict(set)
    rotated_nets = {net: bit for bit, (tree, _) in traces.items() for net in tree}
    rotated_in = {name: set() for name in list(regions) + ["rest"]}
    for net, boxes in guides.items():
        for box in boxes:
            layer = box[4]
            cells = grid.cells(box)
            vertical = directions.get(layer) == "vertical"
            covered = 0
            for name, span in spans.items():
                shared = overlap(cells, span)
                if not shared:
                    continue
                covered += shared
                if net in rotated_nets:
                    rotated_in[name].add(rotated_nets[net])
                if layer not in directions:
                    continue
                low, high = (cells[2], cells[3]) if vertical else (cells[0], cells[1])
                first, last = (span[2], span[3]) if vertical else (span[0], span[1])
                for line in range(max(low + 1, first), min(high, last + 1) + 1):
                    across[name][layer][line].add(net)
            if covered < (cells[1] - cells[0] + 1) * (cells[3] - cells[2] + 1):
                if cells[0] != cells[1] or cells[2] != cells[3]:
                    rest[layer].add(net)
                if net in rotated_nets:
                    rotated_in["rest"].add(rotated_nets[net])

    print(f"Most nets across one gcell line of each region, by layer, against the tracks across it "
          f"(gcells of {grid.step:.2f} um, tracks after the route adjustment in brackets; "
          f"for the rest, the nets with wire guides there)")
    print(f"{'Region':14} " + " ".join(f"{layer:>17}" for layer in LAYERS) + f" {'Rotated':>8}")
    figures = []
    for name in regions:
        row = []
        for layer in LAYERS:
            peak = max((len(nets) for nets in across[name][layer].values()), default=0)
            capacity = tracks(regions[name], layer, directions[layer], settings, srams)
            adjusted = int(capacity * (1 - float(adjustments[layer]))) if layer in adjustments else None
            row.append(f"{peak:>5} / {capacity:>4} " + (f"({adjusted:>4})" if adjusted is not None else "(   -)"))
            figures.append(f"FIGURE guides_{name}_{layer} {peak} nets, {capacity} tracks"
                           + (f", {adjusted} adjusted" if adjusted is not None else ""))
        print(f"{name:14} " + " ".join(row) + f" {len(rotated_in[name]):>8}")
        figures.append(f"FIGURE guides_{name}_rotated_bits {len(rotated_in[name])}")
    print(f"{'rest':14} " + " ".join(f"{len(rest[layer]):>17}" for layer in LAYERS) + f" {len(rotated_in['rest']):>8}")
    figures.append(f"FIGURE guides_rest_rotated_bits {len(rotated_in['rest'])}")
    print()
    print("\n".join(figures))
    print()

    print("Rotated sample from the CORDIC output registers to the lags")
    print(f"{'Register':16} {'Nets':>5} {'Length um':>10}  Lags reached")
    lengths = {}
    for bit in sorted(traces, key=bit_order):
        tree, lags = traces[bit]
        missing = [net for net in tree if net not in guides]
        if missing:
            fail(f"no guides for {missing[0]} of the rotated sample ({bit})")
        lengths[bit] = sum(route_length(guides[net], grid) for net in tree)
        print(f"{bit:16} {len(tree):5} {lengths[bit]:10.1f}  {len(lags)} ({' '.join(str(lag) for lag in lags)})")
    longest = max(lengths, key=lengths.get)
    fewest = min(len(lags) for _, lags in traces.values())
    print()
    print(f"FIGURE rotated_bits {len(traces)}")
    print(f"FIGURE rotated_length_total_um {sum(lengths.values()):.0f}")
    print(f"FIGURE rotated_length_mean_um {sum(lengths.values()) / len(lengths):.0f}")
    print(f"FIGURE rotated_length_most_um {lengths[longest]:.0f} ({longest})")
    print(f"FIGURE rotated_lags_fewest {fewest} of {lag_count}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("congestion")
    parser.add_argument("--guides")
    parser.add_argument("--lags", type=int)
    parser.add_argument("--settings", action="append")
    args = parser.parse_args()

    for path in [args.def_file, args.congestion] + ([args.guides] if args.guides else []):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    settings = read_settings(args.settings or ["flow/settings.tcl"])
    masters = [settings[name][0] for name in ("lag_master", "record_master", "table_master")]
    units, die, components, nets = read_def(args.def_file, wanted_nets=bool(args.guides))
    boxes = macro_boxes(components, masters, read_sizes(masters), units)
    regions = derive_regions(boxes, settings, die, args.lags)
    srams = [box for _, box in boxes.values()]

    print(f"Regions of {args.def_file} (um)")
    for name, (x0, y0, x1, y1) in regions.items():
        print(f"  {name:14} {x0:8.2f} {y0:8.2f}  to {x1:8.2f} {y1:8.2f}  ({x1 - x0:.2f} x {y1 - y0:.2f})")
    print("  rest           the remainder of the die")
    print()

    report_congestion(read_congestion(args.congestion), regions)

    if args.guides:
        guides = read_guides(args.guides)
        grid = Grid(guides, die, units)
        traces = rotated_sample(components, nets)
        lag_count = sum(1 for master, _ in boxes.values() if master == settings["lag_master"][0])
        report_guides(guides, regions, grid, settings, srams, traces, lag_count)
    print(f"route_regions: PASS, {len(regions) + 1} regions measured")


if __name__ == "__main__":
    main()

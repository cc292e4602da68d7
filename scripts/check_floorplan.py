#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan, pin, scan and layer targets on a DEF
# ============================================================================
"""Usage: check_floorplan.py PLACED.def [--settings flow/settings.tcl] [--pending signoff/pending]"""

import argparse
import fnmatch
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def kit_view(name, kit_folder):
    """The flow platform's copy of a LEF where it has one, as layout and sign-off read it."""
    platform = os.path.join(PLATFORM, name)
    return platform if os.path.exists(platform) else os.path.join(KIT, kit_folder, "lef", name)


LEF_FILES = [kit_view("sg13g2_stdcell.lef", "sg13g2_stdcell")] + [kit_view(s + ".lef", "sg13g2_sram") for s in SRAMS]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_TARGET = 52.0
UTILIZATION_LIMIT = 60.0
UTILIZATION_BAND = 2.0
ASPECT_LIMIT = 1.4
SCAN_CHAINS = 8
AXI_CHAIN = 7
MACRO_ORIENTATIONS = {"N", "FS"}  # R0 and MX
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_EDGES = {
    "west": ["clk_core", "clk_axi", "rst_core_n", "rst_axi_n", "adc_*"],
    "north": ["rec_*", "s_axi_*", "irq"],
    "south": ["test_mode", "scan_en", "scan_in*", "scan_out*"],
}
# Clock tracing passes buffers (A to X), inverters (A to Y) and clock gates.
CLOCK_INPUT_OF = {"X": "A", "Y": "A", "GCLK": "CLK"}


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_sections(path):
    sections = {}
    current = None
    header = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+", stripped)
            if match:
                current = match.group(1)
                sections[current] = []
            elif current and stripped == "END " + current:
                current = None
            elif current:
                sections[current].append(stripped)
            else:
                header.append(stripped)
    return header, sections


def statements(lines):
    text = " ".join(lines)
    for item in text.split(";"):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].strip()


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    header, sections = def_sections(path)
    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in sections:
            raise SystemExit(f"check_floorplan: {path} has no {required} section")

    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set(), "blockages": []}
    for line in header:
        words = line.split()
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = float(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words and words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))

    for item in statements(sections["COMPONENTS"]):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        design["components"][unescape(words[0])] = {
            "master": words[1],
            "location": (float(place.group(2)), float(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(float(h) for h in halo.groups()) if halo else None,
        }

    for item in statements(sections["PINS"]):
        words = item.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        design["pins"][unescape(words[0])] = {
            "net": unescape(words[3]) if len(words) > 3 and words[2] == "NET" else unescape(words[0]),
            "layer": layer.group(1) if layer else None,
            "box": tuple(float(v) for v in layer.groups()[1:]) if layer else None,
            "location": (float(place.group(2)), float(place.group(3))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        }

    for item in statements(sections["NETS"]):
        name = unescape(item.split()[0])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
        design["nets"][name] = {"connections": connections, "layers": layers}

    # Via stacks of the grid come with small DRCFILL patches on the layers they
    # pass, which are not straps.
    for item in statements(sections.get("SPECIALNETS", [])):
        for segment in re.split(r"(?=\b(?:ROUTED|NEW)\s)", item):
            wire = re.match(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", segment)
            if wire and float(wire.group(2)) > 0 and "DRCFILL" not in segment:
                design["special_layers"].add(wire.group(1))

    for item in statements(sections.get("BLOCKAGES", [])):
        if item.startswith("PLACEMENT"):
            numbers = [float(n) for n in re.findall(r"-?\d+", item)]
            design["blockages"].append((tuple(numbers[:4]), "SOFT" in item))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def macro_box(component, master, units):
    width, height = (size * units for size in master["size"])
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if not ok:
            self.failures += 1

    def open_item(self, name, text):
        print(f"OPEN  {name:<14} {text}")


def pending_keys(path):
    """Keys of the open items in signoff/pending, the first word of each row."""
    if path is None:
        return set()
    with open(path) as pending:
        return {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}


def check_macros(design, masters, settings, report):
    units = design["units"]
    halo = float(settings["macro_halo"]) * units
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("block")}
    if not macros:
        report.result("macros", False, "no SRAM in the layout")
        return macros
    for name, component in sorted(macros.items()):
        orient = component["orient"]
        report.result("orientation", orient in MACRO_ORIENTATIONS,
                      f"{name} {component['master']} placed {orient}")
        has_halo = component["halo"] is not None and all(h >= halo - 1 for h in component["halo"])
        box = macro_box(component, masters[component["master"]], units)
        guarded = any(not soft and b[0] <= box[0] - halo + 1 and b[1] <= box[1] - halo + 1 and
                      b[2] >= box[2] + halo - 1 and b[3] >= box[3] + halo - 1
                      for b, soft in design["blockages"])
        report.result("keep-out", has_halo and guarded,
                      f"{name} halo {'set' if has_halo else 'missing'}, "
                      f"placement blockage {'covers' if guarded else 'does not cover'} it")
    return macros


def check_utilization(design, masters, macros, settings, limit, pending, report):
    units = design["units"]
    if not design["rows"]:
        report.result("utilization", False, "the layout has no rows")
        return
    site = float(settings["site_width"]) * units
    row_height = float(settings["row_height"]) * units
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * site for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    halo = float(settings["macro_halo"]) * units
    kept_out = []
    for component in macros.values():
        box = macro_box(component, masters[component["master"]], units)
        kept_out.append(clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    free_area = core_area - union_area(kept_out) / units ** 2
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"check_floorplan: no LEF for {component['master']}")
        if master["block"] or re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        cell_area += master["size"][0] * master["size"][1]
    utilization = 100.0 * cell_area / free_area
    # The outline is sized for the target at placement, before the clock tree.
    # A miss of the target within the limit is open, not failed, only while
    # signoff/pending lists it with its figure.
    on_target = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND
    text = (f"{utilization:.1f}% of {free_area:,.0f} um2 left by the SRAMs and halos "
            f"(cells {cell_area:,.0f} um2, target {UTILIZATION_TARGET:.0f}% +- {UTILIZATION_BAND:.0f}, "
            f"limit {limit:.0f}%)")
    if not on_target and utilization <= limit and "utilization" in pending:
        report.open_item("utilization", text + ", listed in signoff/pending")
    else:
        report.result("utilization", on_target and utilization <= limit, text)

    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = max(width, height) / min(width, height)
    report.result("outline", aspect <= ASPECT_LIMIT,
                  f"die {width:,.2f} x {height:,.2f} um, aspect {aspect:.3f}:1 (limit {ASPECT_LIMIT}:1)")


def pin_edge(pin, die):
    if pin["location"] is None or pin["box"] is None:
        return "unplaced"
    x, y = pin["location"]
    box = (x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3])
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[3] >= die[3]:
        return "north"
    if box[1] <= die[1]:
        return "south"
    return "inside"


def check_pins(design, report):
    wrong = []
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        expected = next((edge for edge, patterns in PIN_EDGES.items()
                         if any(fnmatch.fnmatchcase(name, p) for p in patterns)), "none")
        edge = pin_edge(pin, design["die"])
        if edge != expected:
            wrong.append(f"{name} on {edge}, not {expected}")
    report.result("pin edges", not wrong and bool(signal_pins),
                  f"{len(signal_pins)} ports" + ("" if not wrong else ": " + "; ".join(wrong[:8])))


def net_maps(design, masters):
    """Pin to net, net to loads and net to driver, ports included."""
    components = design["components"]
    pin_net = {}
    loads = {}
    driver = {}
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = masters.get(components.get(inst, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return pin_net, loads, driver


def check_scan(design, masters, report):
    components = design["components"]
    pin_net, loads, driver = net_maps(design, masters)

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _step in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            if pin not in CLOCK_INPUT_OF:
                return None
            net = pin_net.get((source, CLOCK_INPUT_OF[pin]))
        return None

    # Repair may put buffers or inverter pairs on a scan net, so the search
    # passes through both and keeps count of the inversions.
    def repeaters(net):
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if pin == "A" and re.match(r"sg13g2_buf_", master):
                yield pin_net.get((inst, "X")), 0
            elif pin == "A" and re.match(r"sg13g2_inv_", master):
                yield pin_net.get((inst, "Y")), 1

    def next_in_chain(net, seen):
        frontier = [(net, 0)]
        for _step in range(16):
            following = []
            for current, parity in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if pin == "SCD":
                        return inst if parity == 0 else None
                following += [(n, parity ^ flip) for n, flip in repeaters(current) if n]
            frontier = following
        return None

    def reaches_port(net, port):
        frontier = [(net, 0)]
        for _step in range(16):
            following = []
            for current, parity in frontier:
                connections = design["nets"].get(current, {}).get("connections", [])
                if parity == 0 and ("PIN", port) in connections:
                    return True
                following += [(n, parity ^ flip) for n, flip in repeaters(current) if n]
            frontier = following
        return False

    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    chained = set()
    chains = 0
    problems = []
    for index in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        flops = []
        seen = set()
        flop = next_in_chain(start, seen) if start else None
        while flop and flop not in flops and len(flops) <= len(scan_flops):
            flops.append(flop)
            flop = next_in_chain(pin_net.get((flop, "Q")), seen)
        if not flops:
            problems.append(f"chain {index} has no flop")
            continue
        ends = reaches_port(pin_net.get((flops[-1], "Q")), f"scan_out[{index}]")
        clocks = {clock_root(f) for f in flops}
        expected = "clk_axi" if index == AXI_CHAIN else "clk_core"
        if not ends:
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        if clocks != {expected}:
            problems.append(f"chain {index} is clocked by {sorted(str(c) for c in clocks)}, not {expected}")
        chains += 1
        chained.update(flops)
        print(f"      chain {index}: {len(flops):5d} flops on {'/'.join(sorted(str(c) for c in clocks))}")
    plain = [n for n, c in components.items()
             if re.match(r"sg13g2_dfrbp", c["master"])]
    if plain:
        problems.append(f"{len(plain)} flops have no scan twin")
    if scan_flops - chained:
        problems.append(f"{len(scan_flops - chained)} scan flops are in no chain")
    report.result("scan chains", chains == SCAN_CHAINS and not problems,
                  f"{chains} chains over {len(chained)} of {len(scan_flops)} scan flops"
                  + ("" if not problems else ": " + "; ".join(problems[:6])))


def check_layers(design, settings, report):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings.get(key, "").partition("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            problems.append(f"{key} {settings.get(key)} leaves Metal1 to Metal5")
    routed = set()
    for data in design["nets"].values():
        routed |= data["layers"]
    if routed - set(SIGNAL_LAYERS):
        problems.append(f"signal wires on {sorted(routed - set(SIGNAL_LAYERS))}")
    if design["special_layers"] - SUPPLY_LAYERS:
        problems.append(f"supply wires on {sorted(design['special_layers'] - SUPPLY_LAYERS)}")
    supply_pins = {p["layer"] for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")}
    if supply_pins != {"TopMetal1"}:
        problems.append(f"supply pins on {sorted(str(l) for l in supply_pins)}")
    report.result("layers", not problems,
                  f"signals {settings.get('signal_layers')}, supply on {sorted(design['special_layers'])}"
                  + ("" if not problems else ": " + "; ".join(problems)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", default=None)
    args = parser.parse_args()

    masters = read_lef(LEF_FILES)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    report = Report()

    macros = check_macros(design, masters, settings, report)
    check_utilization(design, masters, macros, settings, UTILIZATION_LIMIT, pending_keys(args.pending), report)
    check_pins(design, report)
    check_scan(design, masters, report)
    check_layers(design, settings, report)

    print(f"check_floorplan: {report.failures} failed" if report.failures else "check_floorplan: all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
